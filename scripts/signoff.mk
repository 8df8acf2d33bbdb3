# FULL SIGN-OFF
# The release 1.1 layout is built to GDS, the functional change is made on it, and the sign-off command and the
# project's own scripts judge both layouts. Every step runs after a failure, each against what the flow left, and
# the summary lists the failed ones. The sign-off command exits 0 for OPEN (every failure pending), so each verdict
# line is read beside the summary.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_JOBS := 8
SIGNOFF_LOGS := $(BUILD)/signoff_steps
SIGNOFF_STEPS := picture macro-liberty signoff-run own-checks-final scan-chains scan-chains-final scan-sim reset-sim \
  key-residue ir-check handoff-release \
  change-picture change-signoff-run change-own-checks change-scan-chains change-scan-sim change-reset-sim \
  change-key-residue change-ir-check handoff change-release

# Steps after the build must not start the flow again where it failed, so its targets count as made.
SIGNOFF_FLOW := synth floorplan place cts route eco finish gds picture change-synth change change-finish change-gds \
  change-picture

# Verdicts that must read SIGNOFF PASS: the release layout's and the change's runs, and the change's release run
SIGNOFF_VERDICTS := signoff-run change-signoff-run change-release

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
	  if [ $$step = picture ] || [ $$step = change-picture ]; then keep=""; else keep="$(addprefix -o ,$(SIGNOFF_FLOW))"; fi; \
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
