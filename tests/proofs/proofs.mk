# STATUS CLEAR PROOFS
# The crossing of release 1.1 (the APB registers, the core side of the
# crossing and both reset synchronizers) on two clocks with at least five
# clk edges in a pclk period, in tests/proofs/status_faults.py. The clear
# check proves that a STATUS write clears lost for every read after W, on
# the release's RTL and on the copy whose busy test ignores the snapshot's
# valid. Its self-test must fail the copy whose snapshot reports the clear
# two edges early. The reach check must find each of the three faults
# changing the outputs of the units. The bound check proves that no flag
# clears before the fourth clk edge after A and that W comes at least two
# pclk edges after C, and its self-test must fail the copy that clears on
# the third edge. The power-up check proves that, with both resets held
# for POWERUP_HOLD_PCLK pclk and POWERUP_HOLD_CLK clk edges, the core takes
# only biases that the APB side sent. STATUS_PROOF_RTL picks the RTL, the
# grade's build/g12/src/rtl for instance.

STATUS_PROOF_RTL ?= $(ECO1_SRC)/rtl
STATUS_PROOF_DIR = build/proof/status_faults
STATUS_PROOF = python3 tests/proofs/status_faults.py --rtl $(STATUS_PROOF_RTL) --out $(STATUS_PROOF_DIR)
POWERUP_HOLD_PCLK ?= 4
POWERUP_HOLD_CLK ?= 20

.PHONY: proof-status-clear proof-status-clear-selftest proof-status-reach proof-status-bound \
  proof-status-bound-selftest proof-bias-powerup proof-bias-powerup-selftest proof-bias-powerup-short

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

proof-status-bound: $(ECO1_SRC)/applied
	$(STATUS_PROOF) --fault none --check bound --seconds 120

proof-status-bound-selftest: $(ECO1_SRC)/applied
	mkdir -p $(STATUS_PROOF_DIR)
	$(STATUS_PROOF) --fault clear-third-edge --check bound --seconds 120 > $(STATUS_PROOF_DIR)/bound_selftest.log 2>&1; \
	  status=$$?; \
	  tail -n 2 $(STATUS_PROOF_DIR)/bound_selftest.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'NOT KEEPING the clear bound' $(STATUS_PROOF_DIR)/bound_selftest.log; then \
	    echo "status bound proof gave exit $$status on the copy that clears on the third clk edge, not 1"; exit 1; \
	  fi
	echo "status bound proof found the copy that clears on the third clk edge after A"

proof-bias-powerup: $(ECO1_SRC)/applied
	$(STATUS_PROOF) --fault none --check powerup --hold-pclk $(POWERUP_HOLD_PCLK) --hold-clk $(POWERUP_HOLD_CLK) \
	  --seconds 120

# The self-test runs the same check with a hold of one pclk edge and no clk
# edge on the copy whose APB reset raises the bias request, and must find a
# bias that was never sent. The RTL itself keeps the claim with that short
# hold too (proof-bias-powerup-short).
proof-bias-powerup-selftest: $(ECO1_SRC)/applied
	mkdir -p $(STATUS_PROOF_DIR)
	$(STATUS_PROOF) --fault reset-raises-bias --check powerup --hold-pclk 1 --hold-clk 0 --seconds 120 \
	  > $(STATUS_PROOF_DIR)/powerup_selftest.log 2>&1; status=$$?; \
	  tail -n 2 $(STATUS_PROOF_DIR)/powerup_selftest.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'NOT TAKING only biases sent' $(STATUS_PROOF_DIR)/powerup_selftest.log; then \
	    echo "bias power-up proof gave exit $$status on the APB reset that raises the request, not 1"; exit 1; \
	  fi
	echo "bias power-up proof found a bias taken that was never sent, where the APB reset raises the request"

proof-bias-powerup-short: $(ECO1_SRC)/applied
	$(STATUS_PROOF) --fault none --check powerup --hold-pclk 1 --hold-clk 0 --seconds 120
