# ============================================================================
# dbf2_faults.toml
# Faults planted in the two-lane beamformer's own checks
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
build   = "python3 tests/faults/drop_lane_gate.py build/dbf2/synth/dbf.v"
command = "make LEVEL=dbf2 -o build/dbf2/synth/dbf.v lane-check-netlist"
says    = "registers lie in lanes [0, 1], clock gates in lanes [0]"
needs   = ["build/dbf2/synth/dbf.v"]

# ============================================================================
# Revision field
# ============================================================================

[[fault]]
name    = "revision_bit_moved"
build   = "python3 tests/faults/move_revision_bit.py build/dbf2/synth/dbf.v"
command = "make -o build/dbf2/synth/dbf.v revision-check LEVEL=dbf2"
says    = "expected 0x02"
needs   = ["build/dbf2/synth/dbf.v"]

# ============================================================================
# Base of the change
# ============================================================================

[[fault]]
name    = "base_cell_moved"
build   = "python3 tests/faults/move_base_cell.py build/dbf2/base/final.def"
command = "make LEVEL=dbf2 base-check"
says    = "FAIL dbf2 final.def"
needs   = ["build/dbf2/base/final.def", "build/dbf2/base/final.gds"]

# ============================================================================
# Against release 4.0
# ============================================================================

[[fault]]
name    = "equiv_nand_to_nor"
build   = "python3 tests/faults/nand_to_nor.py build/dbf2/synth/dbf.v"
command = "make LEVEL=dbf2 -o build/dbf2/synth/dbf.v equiv-disable"
says    = "but not listed"
needs   = ["build/dbf2/synth/dbf.v", "build/dbf2/synth/stages/*"]

# ============================================================================
# Routed netlist
# ============================================================================

[[fault]]
name    = "late_write_back"
build   = "python3 tests/faults/late_write_back.py build/dbf2/flow/final.v"
command = "make LEVEL=dbf2 -o build/dbf2/flow/final.odb latency-netlist LATENCY_NETLIST=build/dbf2/flow/final.v"
says    = "written 9 cycles after its read"
needs   = ["build/dbf2/flow/final.v", "build/dbf2/model/vectors.txt"]

[[fault]]
name    = "scan_enable_cut"
build   = "python3 tests/faults/scan_enable_cut.py build/dbf2/flow/final.v"
command = "make LEVEL=dbf2 -o build/dbf2/flow/final.odb scan-sim SCAN_SIM_NETLIST=build/dbf2/flow/final.v SCAN_SIM_DIR=build/dbf2/flow/scan-sim-routed"
says    = "scan shift: FAIL"
needs   = ["build/dbf2/flow/final.v"]

[[fault]]
name    = "unreset_beam_valid"
build   = "python3 tests/faults/unreset_port_cone.py build/dbf2/flow/final.v beam_valid"
command = "make LEVEL=dbf2 -o build/dbf2/flow/final.odb xprop-netlist XPROP_NETLIST=build/dbf2/flow/final.v"
says    = "beam_valid x"
needs   = ["build/dbf2/flow/final.v"]

# The merged netlist is left out of needs, so that the copy folds it again
# from the damaged one
[[fault]]
name    = "inverted_beam_valid"
build   = "python3 tests/faults/invert_port_buffer.py build/dbf2/flow/final.v beam_valid"
command = "make LEVEL=dbf2 -o build/dbf2/flow/final.odb equiv-routed"
says    = "exit 1, log in"
needs   = ["build/dbf2/flow/final.v", "build/dbf2/synth/stages/*"]

# ============================================================================
# Hand-off views
# ============================================================================

[[fault]]
name    = "lef_pin_dropped"
build   = "python3 tests/faults/drop_lef_pin.py build/dbf2/handoff/dbf.lef"
command = "make LEVEL=dbf2 handoff-check"
says    = "FAIL LEF pins"
needs   = ["build/dbf2/handoff/*", "build/dbf2/flow/final.def"]

[[fault]]
name    = "lef_pin_dropped_against_frame"
build   = "python3 tests/faults/drop_lef_pin.py build/dbf2/handoff/dbf.lef"
command = "make LEVEL=dbf2 -o build/dbf2/handoff/dbf.lef -o build/dbf2/frame/dbf.lef handoff-lef-check"
says    = "pin list or order differs"
needs   = ["build/dbf2/handoff/dbf.lef", "build/dbf2/frame/dbf.lef"]

# ============================================================================
# Hand-off timing models
# ============================================================================

# The slow functional case alone is compared, on a copy of the sign-off's
# slacks and parasitics that the hand-off checks keep
[[fault]]
name    = "clock_uncertainty_dropped"
build   = "python3 tests/faults/drop_clock_uncertainty.py build/dbf2/handoff/dbf_func.sdc"
command = "make -o build/dbf2/handoff/dbf_func.sdc -o build/dbf2/handoff-checks/signoff/copied handoff-sdc-check LEVEL=dbf2 HANDOFF_CORNERS=slow HANDOFF_CHECK_SDC=build/dbf2/handoff/dbf_func.sdc"
says    = "FAIL func slow"
needs   = ["build/dbf2/handoff/dbf.v", "build/dbf2/handoff/dbf_slow.spef", "build/dbf2/handoff-checks/signoff/parasitics/slow_1p08V_125C.spef", "build/dbf2/handoff-checks/signoff/timing/func/slow_1p08V_125C/sta.tsv"]

# Only the fast functional model is damaged, so only that case is compared.
# The slow case is not used, because it fails without a fault: its falling
# hold arc at beam_ready lies 0.106 ns above flat timing at dbf, a listed
# miss of the release.
[[fault]]
name    = "slow_model_as_fast"
build   = "bash tests/faults/slow_model_as_fast.sh build/dbf2/handoff"
command = "make LEVEL=dbf2 handoff-model-check HANDOFF_CORNERS=fast HANDOFF_SHIFT_CORNERS= HANDOFF_CHECK_SDC=build/dbf2/handoff/dbf_func.sdc"
says    = "FAIL func fast"
needs   = ["build/dbf2/handoff/dbf.v", "build/dbf2/handoff/dbf_fast.spef", "build/dbf2/handoff/dbf_slow.lib", "build/dbf2/handoff/dbf_fast.lib"]

# ============================================================================
# GDS layers
# ============================================================================

[[fault]]
name    = "top_metal2_shape"
build   = "python3 tests/faults/top_metal2_shape.py build/dbf2/flow/final.gds"
command = "make LEVEL=dbf2 -o gds -o change gds-check"
says    = "FAIL: 1 shapes on TopMetal2"
needs   = ["build/dbf2/flow/final.gds"]
