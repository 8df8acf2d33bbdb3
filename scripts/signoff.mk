# FULL SIGN-OFF
# Both slices are built to GDS from the one synthesized netlist, side by side, and each is judged in both speed
# grades: the sign-off command on its 1.25 GHz configuration and on its 1.125 GHz one, then the project's own scripts
# on the same layout, with an IR check for each grade, the hand-off, and the release run of its 1.25 GHz
# configuration. Every step runs after a failure, each against what the flow left, and each slice's summary lists
# the failed ones. The sign-off command exits 0 for OPEN (every failure pending), so each verdict line is read beside
# the summary, and every run must read SIGNOFF PASS. The standard slice's runs take 8 jobs and the narrow slice's 7,
# so that the two fit 15 cores.
SIGNOFF_JOBS := $(if $(filter narrow,$(DESIGN)),7,8)
SIGNOFF_LOGS := $(BUILD)/signoff_steps
SIGNOFF_ALL := $(SHARED_BUILD)/signoff_all
SIGNOFF_STEPS := picture macro-liberty signoff-run-1250 signoff-run-1125 own-checks-final check-gate-enables spare-field \
  scan-chains scan-chains-final scan-sim reset-sim reset-sim-rtl key-residue ir-check-1250 ir-check-1125 setup-classes \
  handoff release

# Steps after the build must not start the flow again where it failed, so its targets count as made.
SIGNOFF_FLOW := synth floorplan place cts route eco finish gds picture
SIGNOFF_BUILDS := picture

# Verdicts that must read SIGNOFF PASS: each grade's run and the release run of the 1.25 GHz grade
SIGNOFF_VERDICTS := signoff-run-1250 signoff-run-1125 release

.PHONY: signoff signoff-slice signoff-run release own-checks-final

# SIGNOFF_FLAGS=--record writes a run's figures to runs/signoff.csv, which the record check compares with.
SIGNOFF_FLAGS :=

signoff-run-%:
	signoff run $(call grade_config,$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(call grade_signoff_out,$*)

signoff-run: signoff-run-$(GRADE)

release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(call grade_signoff_out,$(GRADE))_release

own-checks-final:
	@$(MAKE) --no-print-directory own-checks LAYOUT_DEF=$(FINAL)/$(TOP).def

signoff:
	@rm -rf $(SIGNOFF_ALL) && mkdir -p $(SIGNOFF_ALL)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory synth macro-liberty > $(SIGNOFF_ALL)/synth.log 2>&1 \
	  || { tail -20 $(SIGNOFF_ALL)/synth.log; echo "signoff: synthesis failed, see $(SIGNOFF_ALL)/synth.log"; exit 1; }; \
	for design in $(DESIGNS); do \
	  echo "=== $$design slice: log in $(SIGNOFF_ALL)/$$design.log"; \
	  ( $(MAKE) --no-print-directory DESIGN=$$design signoff-slice > $(SIGNOFF_ALL)/$$design.log 2>&1; \
	    echo $$? > $(SIGNOFF_ALL)/$$design.status ) & \
	done; \
	wait; \
	failures=""; \
	for design in $(DESIGNS); do \
	  echo "=== $$design slice"; \
	  sed -n '/^=== summary/,$$p' $(SIGNOFF_ALL)/$$design.log; \
	  [ "$$(cat $(SIGNOFF_ALL)/$$design.status 2>/dev/null)" = 0 ] || failures="$$failures $$design"; \
	done; \
	echo "signoff: both slices in $$(( ($$(date +%s) - start + 30) / 60 )) min"; \
	if [ -n "$$failures" ]; then echo "signoff: failed slices:$$failures"; exit 1; fi; \
	echo "signoff: every step of both slices passed"

signoff-slice:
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
