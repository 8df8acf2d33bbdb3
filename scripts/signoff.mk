# FULL SIGN-OFF
# The layout is built to GDS, the sign-off command judges it, and the project's own scripts follow. Every step runs
# after a failure, each against what the flow left, and the summary lists the failed ones. The sign-off command
# exits 0 for OPEN (every failure pending), so its verdict line is read beside the summary.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_JOBS := 8
SIGNOFF_LOGS := $(BUILD)/signoff_steps
SIGNOFF_STEPS := picture macro-liberty signoff-run own-checks-final scan-chains scan-chains-final scan-sim reset-sim \
  key-residue ir-check handoff

# Steps after the build must not start the flow again where it failed, so its targets count as made.
SIGNOFF_FLOW := synth floorplan place cts route eco finish gds picture
SIGNOFF_BUILDS := picture

# Verdicts that must read SIGNOFF PASS
SIGNOFF_VERDICTS := signoff-run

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
