include = ["signoff/cdef_search_fast.limits.toml", "signoff/bumps.toml", "signoff/cdef_search_fast.design.toml"]

# the grade's own build, whose final database carries the spare clusters
[vars]
layout = "build/fast/flow/results/asap7/cdef_search/spare"
kit = "build/eco/kit"

# built on the updated kit, so every corner is extracted with its rules
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

[files]
synth = "build/fast/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/results/asap7/cdef_search/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is laid out anew from its own netlist, so cells, memories and wires may differ; it plugs into the same place in the chip as the 1.1 GHz design, so its outline, notch, ports and their pins in order on the same edges must stay"

# setup at SS and hold at FF in both modes, and the power recorded
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "power_mw"

[[goal]]
figure = "leakage_power_mw"

# The grade's own checks, each on a bad input made in a copy of the build: they must fail there.

[[fault]]
name = "fast_memory_turned"
build = "make fast-fault-memory-turned FAULT_COPY=1"
command = "make fast-check-floorplan"
says = "FAIL"
needs = ["build/fast/flow/results/asap7/cdef_search/base/3_place.odb", "build/fast/sources.inputs", "build/fast/src/patched", "build/fast/src/rtl/cdef_pkg.sv", "build/fast/src/rtl/axil_regfile.sv", "build/fast/src/rtl/candidate_sched.sv", "build/fast/src/rtl/cdef_search.sv", "build/fast/src/rtl/clock_gate.sv", "build/fast/src/rtl/direction_search.sv", "build/fast/src/rtl/error_accum.sv", "build/fast/src/rtl/filter_lane.sv", "build/fast/src/rtl/pixel_writer.sv", "build/fast/src/rtl/result_stream.sv", "build/fast/src/rtl/sram_256x128.sv", "build/fast/src/rtl/sram_256x64.sv", "build/fast/src/rtl/window_reader.sv", "build/fast/src/model/cdef_model_pkg.sv", "build/fast/src/tb/cdef_search_tb.sv", "build/fast/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/fast/platform/setRC.tcl", "build/fast/platform/rcx_patterns.rules", "build/fast/synth/cdef_search.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "fast_chain_cut_short"
build = "make fast-fault-spare-chain FAULT_COPY=1"
command = "make fast-spare-scan-shift"
says = "chains wrong"
needs = ["build/fast/flow/results/asap7/cdef_search/spare/6_final.odb", "build/fast/spare/checks/layout.v", "build/fast/spare/checks/chains.f", "build/fast/spare/checks/cells/cells_R.v", "build/fast/spare/checks/cells/cells_L.v", "build/fast/spare/checks/cells/cells_SL.v", "build/fast/spare/checks/layout.source", "build/fast/flow/results/asap7/cdef_search/base/3_place.odb", "build/fast/flow/logs/asap7/cdef_search/base/3_1_place_gp_skip_io.log", "build/fast/sources.inputs", "build/fast/src/patched", "build/fast/src/rtl/cdef_pkg.sv", "build/fast/src/rtl/axil_regfile.sv", "build/fast/src/rtl/candidate_sched.sv", "build/fast/src/rtl/cdef_search.sv", "build/fast/src/rtl/clock_gate.sv", "build/fast/src/rtl/direction_search.sv", "build/fast/src/rtl/error_accum.sv", "build/fast/src/rtl/filter_lane.sv", "build/fast/src/rtl/pixel_writer.sv", "build/fast/src/rtl/result_stream.sv", "build/fast/src/rtl/sram_256x128.sv", "build/fast/src/rtl/sram_256x64.sv", "build/fast/src/rtl/window_reader.sv", "build/fast/src/model/cdef_model_pkg.sv", "build/fast/src/tb/cdef_search_tb.sv", "build/fast/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/fast/platform/setRC.tcl", "build/fast/platform/rcx_patterns.rules", "build/fast/synth/cdef_search.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "fast_reset_undriven"
build = "make fast-fault-reset FAULT_COPY=1"
command = "make fast-reset-x"
says = "FAIL"
needs = ["build/fast/sources.inputs", "build/fast/src/patched", "build/fast/src/rtl/cdef_pkg.sv", "build/fast/src/rtl/axil_regfile.sv", "build/fast/src/rtl/candidate_sched.sv", "build/fast/src/rtl/cdef_search.sv", "build/fast/src/rtl/clock_gate.sv", "build/fast/src/rtl/direction_search.sv", "build/fast/src/rtl/error_accum.sv", "build/fast/src/rtl/filter_lane.sv", "build/fast/src/rtl/pixel_writer.sv", "build/fast/src/rtl/result_stream.sv", "build/fast/src/rtl/sram_256x128.sv", "build/fast/src/rtl/sram_256x64.sv", "build/fast/src/rtl/window_reader.sv", "build/fast/src/model/cdef_model_pkg.sv", "build/fast/src/tb/cdef_search_tb.sv", "build/fast/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/fast/platform/setRC.tcl", "build/fast/platform/rcx_patterns.rules", "build/fast/synth/cdef_search.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "fast_clock_buffer_small"
build = "make fast-fault-spare-clock-slew FAULT_COPY=1"
command = "make fast-spare-clock-check"
says = "clock pins over the slew limit"
needs = ["build/fast/flow/results/asap7/cdef_search/spare/6_final.odb", "build/fast/sources.inputs", "build/fast/src/patched", "build/fast/src/rtl/cdef_pkg.sv", "build/fast/src/rtl/axil_regfile.sv", "build/fast/src/rtl/candidate_sched.sv", "build/fast/src/rtl/cdef_search.sv", "build/fast/src/rtl/clock_gate.sv", "build/fast/src/rtl/direction_search.sv", "build/fast/src/rtl/error_accum.sv", "build/fast/src/rtl/filter_lane.sv", "build/fast/src/rtl/pixel_writer.sv", "build/fast/src/rtl/result_stream.sv", "build/fast/src/rtl/sram_256x128.sv", "build/fast/src/rtl/sram_256x64.sv", "build/fast/src/rtl/window_reader.sv", "build/fast/src/model/cdef_model_pkg.sv", "build/fast/src/tb/cdef_search_tb.sv", "build/fast/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/fast/platform/setRC.tcl", "build/fast/platform/rcx_patterns.rules", "build/fast/synth/cdef_search.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "fast_slvt_heavy"
build = "make fast-fault-slvt FAULT_COPY=1"
command = "make fast-vt-share"
says = "against 32%, FAIL"
needs = ["build/fast/flow/results/asap7/cdef_search/base/6_final.odb", "build/fast/sources.inputs", "build/fast/src/patched", "build/fast/src/rtl/cdef_pkg.sv", "build/fast/src/rtl/axil_regfile.sv", "build/fast/src/rtl/candidate_sched.sv", "build/fast/src/rtl/cdef_search.sv", "build/fast/src/rtl/clock_gate.sv", "build/fast/src/rtl/direction_search.sv", "build/fast/src/rtl/error_accum.sv", "build/fast/src/rtl/filter_lane.sv", "build/fast/src/rtl/pixel_writer.sv", "build/fast/src/rtl/result_stream.sv", "build/fast/src/rtl/sram_256x128.sv", "build/fast/src/rtl/sram_256x64.sv", "build/fast/src/rtl/window_reader.sv", "build/fast/src/model/cdef_model_pkg.sv", "build/fast/src/tb/cdef_search_tb.sv", "build/fast/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/fast/platform/setRC.tcl", "build/fast/platform/rcx_patterns.rules", "build/fast/synth/cdef_search.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "fast_frozen_cells_kept"
build = "make fault-fast-banned FAULT_COPY=1"
command = "make fast-spare-banned"
says = "24883 banned cells in the layout"
needs = ["build/flow/results/asap7/cdef_search/base/6_final.def", "build/flow/results/asap7/cdef_search/base/6_final.v", "build/fast/flow/results/asap7/cdef_search/spare/6_final.def", "build/fast/flow/results/asap7/cdef_search/spare/6_final.v", "build/fast/sources.inputs", "build/fast/src/patched", "build/fast/src/rtl/cdef_pkg.sv", "build/fast/src/rtl/axil_regfile.sv", "build/fast/src/rtl/candidate_sched.sv", "build/fast/src/rtl/cdef_search.sv", "build/fast/src/rtl/clock_gate.sv", "build/fast/src/rtl/direction_search.sv", "build/fast/src/rtl/error_accum.sv", "build/fast/src/rtl/filter_lane.sv", "build/fast/src/rtl/pixel_writer.sv", "build/fast/src/rtl/result_stream.sv", "build/fast/src/rtl/sram_256x128.sv", "build/fast/src/rtl/sram_256x64.sv", "build/fast/src/rtl/window_reader.sv", "build/fast/src/model/cdef_model_pkg.sv", "build/fast/src/tb/cdef_search_tb.sv", "build/fast/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/fast/platform/setRC.tcl", "build/fast/platform/rcx_patterns.rules", "build/fast/synth/cdef_search.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "fast_spare_cluster_missing"
build = "make fast-fault-spare-uncovered FAULT_COPY=1"
command = "make fast-check-spare"
says = "cells beyond 20 um of a complete cluster"
needs = ["build/fast/flow/results/asap7/cdef_search/base/6_final.def", "build/fast/flow/results/asap7/cdef_search/spare/6_final.def", "build/fast/sources.inputs", "build/fast/src/patched", "build/fast/src/rtl/cdef_pkg.sv", "build/fast/src/rtl/axil_regfile.sv", "build/fast/src/rtl/candidate_sched.sv", "build/fast/src/rtl/cdef_search.sv", "build/fast/src/rtl/clock_gate.sv", "build/fast/src/rtl/direction_search.sv", "build/fast/src/rtl/error_accum.sv", "build/fast/src/rtl/filter_lane.sv", "build/fast/src/rtl/pixel_writer.sv", "build/fast/src/rtl/result_stream.sv", "build/fast/src/rtl/sram_256x128.sv", "build/fast/src/rtl/sram_256x64.sv", "build/fast/src/rtl/window_reader.sv", "build/fast/src/model/cdef_model_pkg.sv", "build/fast/src/tb/cdef_search_tb.sv", "build/fast/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/fast/platform/setRC.tcl", "build/fast/platform/rcx_patterns.rules", "build/fast/synth/cdef_search.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "extra_bench_commit_kept"
build = "make fault-extra-commit-kept FAULT_COPY=1"
command = "make extra-bench-fast"
says = "EXTRA FAIL"
needs = ["build/fast/sources.inputs", "build/fast/src/patched", "build/fast/src/rtl/cdef_pkg.sv", "build/fast/src/rtl/axil_regfile.sv", "build/fast/src/rtl/candidate_sched.sv", "build/fast/src/rtl/cdef_search.sv", "build/fast/src/rtl/clock_gate.sv", "build/fast/src/rtl/direction_search.sv", "build/fast/src/rtl/error_accum.sv", "build/fast/src/rtl/filter_lane.sv", "build/fast/src/rtl/pixel_writer.sv", "build/fast/src/rtl/result_stream.sv", "build/fast/src/rtl/sram_256x128.sv", "build/fast/src/rtl/sram_256x64.sv", "build/fast/src/rtl/window_reader.sv", "build/fast/src/model/cdef_model_pkg.sv", "build/fast/src/tb/cdef_search_tb.sv", "build/fast/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/fast/platform/setRC.tcl", "build/fast/platform/rcx_patterns.rules", "build/fast/synth/cdef_search.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/fast/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true
