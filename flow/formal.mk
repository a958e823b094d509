# ------------------------------------------------------------------------------
# formal.mk : proofs of timing exceptions
# ------------------------------------------------------------------------------

# The multicycle paths from the slave's gate registers to the AXI4-Lite
# outputs rest on the proof in formal/slave_gates.sv. The broken run lets the
# gates load on the last cleared edge and passes only when the proof fails
# (sby's status 2).

FORMAL_BUILD ?= build/formal

.PHONY: proof-gates proof-gates-broken

proof-gates:
	@mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d ../$(FORMAL_BUILD)/slave_gates slave_gates.sby proof

proof-gates-broken:
	@mkdir -p $(FORMAL_BUILD)
	sed 's/(divider_clear && clear_delay\[1\])/divider_clear/' rtl/top/clock_reset.sv \
	  > $(FORMAL_BUILD)/clock_reset.sv
	! cmp -s rtl/top/clock_reset.sv $(FORMAL_BUILD)/clock_reset.sv
	cd formal && sby -f -d ../$(FORMAL_BUILD)/slave_gates_broken slave_gates.sby broken; \
	  test $$? -eq 2
