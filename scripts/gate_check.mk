# GATE-HOLD CHECK
# Every testbench run on the flattened RTL, with the rule of the specification's clock gating
# held at every edge that the core gate holds back.
GATE_CHECK ?= build/gate_check
GATE_FAULTS ?= gate_entry_open_dropped gate_ready_not_idle

.PHONY: gate-check gate-check-faults

gate-check:
	GATE_CHECK_JOBS=$(OWN_THREADS) scripts/gate_check.sh $(GATE_CHECK)

# Each case is a sed script on one RTL file of a copy, named by its line '# file:'. The check
# must fail on it and print its line '# says:'.
gate-check-faults:
	for fault in $(GATE_FAULTS); do \
	  file=$$(sed -n 's/^# file: //p' tests/cases/$$fault.sed); \
	  says=$$(sed -n 's/^# says: //p' tests/cases/$$fault.sed); \
	  if [ -z "$$file" ] || [ -z "$$says" ]; then echo "FAIL $$fault gives no '# file:' or '# says:' line"; exit 1; fi; \
	  copy=$(GATE_CHECK)/faults/$$fault; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl || exit 1; \
	  sed -f tests/cases/$$fault.sed rtl/$$file > $$copy/rtl/$$file || exit 1; \
	  if cmp -s rtl/$$file $$copy/rtl/$$file; then echo "FAIL $$fault changes nothing in rtl/$$file"; exit 1; fi; \
	  if GATE_CHECK_JOBS=$(OWN_THREADS) scripts/gate_check.sh $$copy/check $$copy/rtl > $$copy/check.log 2>&1; then \
	    echo "FAIL gate-check passed on $$fault"; exit 1; \
	  fi; \
	  grep -q -- "GATE CHECK FAIL $$says" $$copy/check.log || { echo "FAIL gate-check on $$fault did not say '$$says'"; tail -n 5 $$copy/check.log; exit 1; }; \
	  echo "PASS gate-check fails on $$fault: $$(grep -m 1 -- "GATE CHECK FAIL $$says" $$copy/check.log)"; \
	done
