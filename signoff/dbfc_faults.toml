# ============================================================================
# dbfc_faults.toml
# Faults planted in the compact level's own checks
# ============================================================================

# Each build damages a built file of the sign-off's copy in place, so that the
# clean copy runs the same command on the good file. The -o options keep make
# from writing the damaged netlist again from a database or from sources that
# are newer than the build, or that the copy lacks.

# ============================================================================
# Lane count
# ============================================================================

[[fault]]
name    = "lane_gate_dropped"
build   = "python3 tests/faults/drop_lane_gate.py build/dbfc/synth/dbf.v"
command = "make LEVEL=dbfc -o build/dbfc/synth/dbf.v lane-check-netlist"
says    = "no lane clock gate"
needs   = ["build/dbfc/synth/dbf.v"]

# ============================================================================
# Revision field
# ============================================================================

[[fault]]
name    = "revision_bit_moved"
build   = "python3 tests/faults/move_revision_bit.py build/dbfc/synth/dbf.v"
command = "make LEVEL=dbfc -o build/dbfc/synth/dbf.v revision-check"
says    = "expected 0x02"
needs   = ["build/dbfc/synth/dbf.v"]

# ============================================================================
# Against release 4.0
# ============================================================================

[[fault]]
name    = "equiv_nand_to_nor"
build   = "python3 tests/faults/nand_to_nor.py build/dbfc/synth/dbf.v"
command = "make LEVEL=dbfc -o build/dbfc/synth/dbf.v equiv-disable"
says    = "but not listed"
needs   = ["build/dbfc/synth/dbf.v", "build/dbfc/synth/stages/*"]

# ============================================================================
# Routed netlist
# ============================================================================

[[fault]]
name    = "late_write_back"
build   = "python3 tests/faults/late_write_back.py build/dbfc/flow/final.v"
command = "make LEVEL=dbfc -o build/dbfc/flow/final.odb latency-netlist LATENCY_NETLIST=build/dbfc/flow/final.v"
says    = "written 9 cycles after its read"
needs   = ["build/dbfc/flow/final.v", "build/dbfc/model/vectors.txt"]

[[fault]]
name    = "scan_enable_cut"
build   = "python3 tests/faults/scan_enable_cut.py build/dbfc/flow/final.v"
command = "make LEVEL=dbfc -o build/dbfc/flow/final.odb scan-sim SCAN_SIM_NETLIST=build/dbfc/flow/final.v SCAN_SIM_DIR=build/dbfc/flow/scan-sim-routed"
says    = "scan shift: FAIL"
needs   = ["build/dbfc/flow/final.v"]

[[fault]]
name    = "unreset_beam_valid"
build   = "python3 tests/faults/unreset_port_cone.py build/dbfc/flow/final.v beam_valid"
command = "make LEVEL=dbfc -o build/dbfc/flow/final.odb xprop-netlist XPROP_NETLIST=build/dbfc/flow/final.v"
says    = "beam_valid x"
needs   = ["build/dbfc/flow/final.v"]

# The merged netlist is left out of needs, so that the copy folds it again
# from the damaged one
[[fault]]
name    = "inverted_beam_valid"
build   = "python3 tests/faults/invert_port_buffer.py build/dbfc/flow/final.v beam_valid"
command = "make LEVEL=dbfc -o build/dbfc/flow/final.odb equiv-routed"
says    = "exit 1, log in"
needs   = ["build/dbfc/flow/final.v", "build/dbfc/synth/stages/*"]

# ============================================================================
# Hand-off views
# ============================================================================

[[fault]]
name    = "lef_pin_dropped"
build   = "python3 tests/faults/drop_lef_pin.py build/dbfc/handoff/dbf.lef"
command = "make LEVEL=dbfc handoff-check"
says    = "FAIL LEF pins"
needs   = ["build/dbfc/handoff/*", "build/dbfc/flow/final.def"]


# ============================================================================
# Hand-off timing models
# ============================================================================

# The slow functional case alone is compared, on a copy of the sign-off's
# slacks and parasitics that the hand-off checks keep
[[fault]]
name    = "clock_uncertainty_dropped"
build   = "python3 tests/faults/drop_clock_uncertainty.py build/dbfc/handoff/dbf_func.sdc"
command = "make LEVEL=dbfc -o build/dbfc/handoff/dbf_func.sdc -o build/dbfc/handoff-checks/signoff/copied handoff-sdc-check HANDOFF_CORNERS=slow HANDOFF_CHECK_SDC=build/dbfc/handoff/dbf_func.sdc"
says    = "FAIL func slow"
needs   = ["build/dbfc/handoff/dbf.v", "build/dbfc/handoff/dbf_slow.spef", "build/dbfc/handoff-checks/signoff/parasitics/slow_1p08V_125C.spef", "build/dbfc/handoff-checks/signoff/timing/func/slow_1p08V_125C/sta.tsv"]

# Only the fast functional model is damaged, so only that case is compared.
# The slow case is not used, because it fails without a fault: its falling
# hold arc at beam_ready lies 0.106 ns above flat timing at dbf, a listed
# miss of the release.
[[fault]]
name    = "slow_model_as_fast"
build   = "bash tests/faults/slow_model_as_fast.sh build/dbfc/handoff"
command = "make LEVEL=dbfc handoff-model-check HANDOFF_CORNERS=fast HANDOFF_SHIFT_CORNERS= HANDOFF_CHECK_SDC=build/dbfc/handoff/dbf_func.sdc"
says    = "FAIL func fast"
needs   = ["build/dbfc/handoff/dbf.v", "build/dbfc/handoff/dbf_fast.spef", "build/dbfc/handoff/dbf_slow.lib", "build/dbfc/handoff/dbf_fast.lib"]

# ============================================================================
# GDS layers
# ============================================================================

[[fault]]
name    = "top_metal2_shape"
build   = "python3 tests/faults/top_metal2_shape.py build/dbfc/flow/final.gds"
command = "make LEVEL=dbfc -o gds -o change gds-check"
says    = "FAIL: 1 shapes on TopMetal2"
needs   = ["build/dbfc/flow/final.gds"]

# ============================================================================
# Frame
# ============================================================================

# The placed DEF is read as it stands. place is marked old, because the copy
# lacks the flow's databases and would otherwise lay the block out again.
[[fault]]
name    = "west_pin_to_north"
build   = "python3 tests/faults/move_pin_north.py build/dbfc/flow/placed.def"
command = "make LEVEL=dbfc -o place pin-order-check"
says    = "is on the north edge, west in the reference"
needs   = ["build/dbfc/flow/placed.def"]

[[fault]]
name    = "west_pins_swapped"
build   = "python3 tests/faults/swap_west_pins.py build/dbfc/flow/placed.def"
command = "make LEVEL=dbfc -o place pin-order-check"
says    = "FAIL order along the west edge"
needs   = ["build/dbfc/flow/placed.def"]

[[fault]]
name    = "die_widened"
build   = "python3 tests/faults/widen_die.py build/dbfc/flow/placed.def"
command = "make LEVEL=dbfc -o place floorplan-check"
says    = "FAIL frozen outline"
needs   = ["build/dbfc/flow/placed.def", "build/dbfc/flow/results/ihp-sg13g2/dbf/base/1_2_yosys.v"]

[[fault]]
name    = "lef_pin_rect_moved"
build   = "python3 tests/faults/move_lef_pin_rect.py build/dbfc/handoff/dbf.lef"
command = "make LEVEL=dbfc -o build/dbfc/handoff/dbf.lef handoff-lef-check"
says    = "FAIL port shapes"
needs   = ["build/dbfc/handoff/dbf.lef", "build/dbfc/flow/final.def"]
