# Synthesis of the patched partition of the metal-only fix

ECO_SYNTH_DIR := build/eco/synth
ECO_LANE_NETLIST := $(ECO_SYNTH_DIR)/pcs_lane/pcs_lane.v
ECO_LANE_FILES = $(call design_files,eco/pcs_lane.json)

# Synthesize the patched partition alone, as the release did. The netlist is a reference
# for the fix and the sign-off, and is not placed.
$(ECO_LANE_NETLIST): tools/synth.tcl constraints/pcs_lane.sdc eco/pcs_lane.json build/eco/src/applied.txt
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pcs_lane $(@D) constraints/pcs_lane.sdc $(ECO_LANE_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

eco-synth: $(ECO_LANE_NETLIST)

.PHONY: eco-synth
