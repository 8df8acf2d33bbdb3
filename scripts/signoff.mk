# FULL SIGN-OFF
# The release 1.1 layout is built to GDS and the release 1.2 change is made on it, and both must come out byte for
# byte as released. The spare field and the metal ECO follow, and the sign-off command and the project's own
# scripts judge both new layouts. Every step runs after a failure, each against what the flow left, and the summary
# lists the failed ones. The sign-off command exits 0 for OPEN (every failure pending), so each verdict line is read
# beside the summary. The release 1.1 and 1.2 layouts keep their own sign-off targets (signoff-run,
# change-signoff-run, change-release).
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_JOBS := 8
SIGNOFF_LOGS := $(BUILD)/signoff_steps
SIGNOFF_STEPS := picture change-picture rebuilt-check macro-liberty metal-synth \
  spares-picture spare-field spares-signoff-run spares-own-checks spares-scan-chains spares-scan-sim \
  spares-reset-sim spares-key-residue spares-ir-check spares-handoff \
  metal-picture metal-spare-field metal-signoff-run metal-own-checks metal-scan-chains metal-scan-sim \
  metal-reset-sim metal-key-residue metal-ir-check handoff metal-release

# Steps after the build must not start the flow again where it failed, so its targets count as made.
SIGNOFF_FLOW := synth floorplan place cts route eco finish gds picture change-synth change change-finish change-gds \
  change-picture metal-synth spares-place spares-route spares-finish spares-gds spares-picture metal-edit \
  metal-route metal-finish metal-gds metal-picture
SIGNOFF_BUILDS := picture change-picture metal-synth spares-picture metal-picture

# Verdicts that must read SIGNOFF PASS: the spare base's and the metal ECO's runs, and the metal ECO's release run
SIGNOFF_VERDICTS := spares-signoff-run metal-signoff-run metal-release

# Release 1.1's final database and release 1.2's, as they were released
.PHONY: rebuilt-check
rebuilt-check:
	md5sum -c runs/rebuilt.md5

.PHONY: signoff signoff-run own-checks-final

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

own-checks-final:
	@$(MAKE) --no-print-directory own-checks LAYOUT_DEF=$(FINAL)/$(TOP).def

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  case " $(SIGNOFF_BUILDS) " in *" $$step "*) keep="";; *) keep="$(addprefix -o ,$(SIGNOFF_FLOW))";; esac; \
	  start=$$(date +%s); \
	  { $(MAKE) --no-print-directory $$keep $$step 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$step.status; } \
	    | tee $(SIGNOFF_LOGS)/$$step.log; \
	  status=$$(cat $(SIGNOFF_LOGS)/$$step.status); \
	  minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
	  if [ "$$status" = 0 ]; then result=passed; else result="failed (exit $$status)"; failures="$$failures $$step"; fi; \
	  printf '%-18s %-18s %4d min\n' $$step "$$result" $$minutes >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	echo "=== summary"; \
	cat $(SIGNOFF_LOGS)/summary.txt; \
	for step in $(SIGNOFF_VERDICTS); do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | tail -1); \
	  echo "$$step: $${verdict:-no sign-off verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failures="$$failures $$step(verdict)";; esac; \
	done; \
	if [ -n "$$failures" ]; then echo "signoff: failed steps:$$failures"; exit 1; fi; \
	echo "signoff: every step passed"
