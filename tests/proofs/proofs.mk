# STATUS CLEAR PROOFS
# The crossing of release 1.1 (the APB registers, the core side of the
# crossing and both reset synchronizers) on two clocks with at least five
# clk edges in a pclk period, in tests/proofs/status_faults.py. The clear
# check proves that a STATUS write clears lost for every read after W, on
# the release's RTL and on the copy whose busy test ignores the snapshot's
# valid. Its self-test must fail the copy whose snapshot reports the clear
# two edges early. The reach check must find each of the three faults
# changing the outputs of the units. STATUS_PROOF_RTL picks the RTL, the
# grade's build/g12/src/rtl for instance.

STATUS_PROOF_RTL ?= $(ECO1_SRC)/rtl
STATUS_PROOF_DIR = build/proof/status_faults
STATUS_PROOF = python3 tests/proofs/status_faults.py --rtl $(STATUS_PROOF_RTL) --out $(STATUS_PROOF_DIR)

.PHONY: proof-status-clear proof-status-clear-selftest proof-status-reach

proof-status-clear: $(ECO1_SRC)/applied
	$(STATUS_PROOF) --fault none --check cleared
	$(STATUS_PROOF) --fault busy-without-valid --check cleared

proof-status-clear-selftest: $(ECO1_SRC)/applied
	mkdir -p $(STATUS_PROOF_DIR)
	$(STATUS_PROOF) --fault report-seen --check cleared > $(STATUS_PROOF_DIR)/selftest.log 2>&1; status=$$?; \
	  tail -n 2 $(STATUS_PROOF_DIR)/selftest.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'NOT CLEARING lost' $(STATUS_PROOF_DIR)/selftest.log; then \
	    echo "status clear proof gave exit $$status on the snapshot that reports the clear early, not 1"; exit 1; \
	  fi
	echo "status clear proof found the snapshot that reports the clear two edges early"

proof-status-reach: $(ECO1_SRC)/applied
	mkdir -p $(STATUS_PROOF_DIR)
	for fault in busy-without-valid report-applied report-seen; do \
	  $(STATUS_PROOF) --fault $$fault --check equal > $(STATUS_PROOF_DIR)/$$fault.equal.log 2>&1; status=$$?; \
	  tail -n 1 $(STATUS_PROOF_DIR)/$$fault.equal.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'NOT EQUAL' $(STATUS_PROOF_DIR)/$$fault.equal.log; then \
	    echo "equality check gave exit $$status on $$fault, not 1"; exit 1; \
	  fi; \
	done
