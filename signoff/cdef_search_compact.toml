include = ["signoff/cdef_search_compact.limits.toml", "signoff/bumps_compact.toml", "signoff/cdef_search_compact.design.toml"]

# the derivative's own build, whose final database carries the spare clusters
[vars]
layout = "build/compact/flow/results/asap7/cdef_search/spare"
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
synth = "build/compact/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/results/asap7/cdef_search/metal/6_final.def"
keep = ["ports"]
reason = "the derivative is laid out anew in a rectangular slot of its own, so its outline, pins, cells, memories and wires differ from the hand-off's; it takes the same signals from the same neighbours as the current hand-off, so every port keeps its name, direction and width"

# the power recorded
[[goal]]
figure = "power_mw"

[[goal]]
figure = "leakage_power_mw"

# The derivative's own checks, each on a bad input made in a copy of the build: they must fail there.

[[fault]]
name = "compact_memory_turned"
build = "make compact-fault-memory-turned FAULT_COPY=1"
command = "make compact-check-floorplan"
says = "is turned"
needs = ["build/compact/flow/results/asap7/cdef_search/base/3_place.odb", "build/compact/sources.inputs", "build/compact/src/patched", "build/compact/src/rtl/cdef_pkg.sv", "build/compact/src/rtl/axil_regfile.sv", "build/compact/src/rtl/candidate_sched.sv", "build/compact/src/rtl/cdef_search.sv", "build/compact/src/rtl/clock_gate.sv", "build/compact/src/rtl/direction_search.sv", "build/compact/src/rtl/error_accum.sv", "build/compact/src/rtl/filter_lane.sv", "build/compact/src/rtl/pixel_writer.sv", "build/compact/src/rtl/result_stream.sv", "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/window_reader.sv", "build/compact/src/model/cdef_model_pkg.sv", "build/compact/src/tb/cdef_search_tb.sv", "build/compact/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/compact/platform/setRC.tcl", "build/compact/platform/rcx_patterns.rules", "build/compact/synth/cdef_search.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "compact_pin_on_top"
build = "make compact-fault-pin-on-top FAULT_COPY=1"
command = "make compact-check-floorplan"
says = "on the top edge, where no pin may stand"
needs = ["build/compact/flow/results/asap7/cdef_search/base/3_place.odb", "build/compact/sources.inputs", "build/compact/src/patched", "build/compact/src/rtl/cdef_pkg.sv", "build/compact/src/rtl/axil_regfile.sv", "build/compact/src/rtl/candidate_sched.sv", "build/compact/src/rtl/cdef_search.sv", "build/compact/src/rtl/clock_gate.sv", "build/compact/src/rtl/direction_search.sv", "build/compact/src/rtl/error_accum.sv", "build/compact/src/rtl/filter_lane.sv", "build/compact/src/rtl/pixel_writer.sv", "build/compact/src/rtl/result_stream.sv", "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/window_reader.sv", "build/compact/src/model/cdef_model_pkg.sv", "build/compact/src/tb/cdef_search_tb.sv", "build/compact/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/compact/platform/setRC.tcl", "build/compact/platform/rcx_patterns.rules", "build/compact/synth/cdef_search.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "compact_chain_cut_short"
build = "make compact-fault-spare-chain FAULT_COPY=1"
command = "make compact-spare-scan-shift"
says = "chains wrong"
needs = ["build/compact/flow/results/asap7/cdef_search/spare/6_final.odb", "build/compact/spare/checks/layout.v", "build/compact/spare/checks/chains.f", "build/compact/spare/checks/cells/cells_R.v", "build/compact/spare/checks/cells/cells_L.v", "build/compact/spare/checks/cells/cells_SL.v", "build/compact/spare/checks/layout.source", "build/compact/flow/results/asap7/cdef_search/base/3_place.odb", "build/compact/flow/logs/asap7/cdef_search/base/3_1_place_gp_skip_io.log", "build/compact/sources.inputs", "build/compact/src/patched", "build/compact/src/rtl/cdef_pkg.sv", "build/compact/src/rtl/axil_regfile.sv", "build/compact/src/rtl/candidate_sched.sv", "build/compact/src/rtl/cdef_search.sv", "build/compact/src/rtl/clock_gate.sv", "build/compact/src/rtl/direction_search.sv", "build/compact/src/rtl/error_accum.sv", "build/compact/src/rtl/filter_lane.sv", "build/compact/src/rtl/pixel_writer.sv", "build/compact/src/rtl/result_stream.sv", "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/window_reader.sv", "build/compact/src/model/cdef_model_pkg.sv", "build/compact/src/tb/cdef_search_tb.sv", "build/compact/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/compact/platform/setRC.tcl", "build/compact/platform/rcx_patterns.rules", "build/compact/synth/cdef_search.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "compact_reset_undriven"
build = "make compact-fault-reset FAULT_COPY=1"
command = "make compact-reset-x"
says = "FAIL"
needs = ["build/compact/sources.inputs", "build/compact/src/patched", "build/compact/src/rtl/cdef_pkg.sv", "build/compact/src/rtl/axil_regfile.sv", "build/compact/src/rtl/candidate_sched.sv", "build/compact/src/rtl/cdef_search.sv", "build/compact/src/rtl/clock_gate.sv", "build/compact/src/rtl/direction_search.sv", "build/compact/src/rtl/error_accum.sv", "build/compact/src/rtl/filter_lane.sv", "build/compact/src/rtl/pixel_writer.sv", "build/compact/src/rtl/result_stream.sv", "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/window_reader.sv", "build/compact/src/model/cdef_model_pkg.sv", "build/compact/src/tb/cdef_search_tb.sv", "build/compact/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/compact/platform/setRC.tcl", "build/compact/platform/rcx_patterns.rules", "build/compact/synth/cdef_search.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "compact_clock_buffer_small"
build = "make compact-fault-spare-clock-slew FAULT_COPY=1"
command = "make compact-spare-clock-check"
says = "clock pins over the slew limit"
needs = ["build/compact/flow/results/asap7/cdef_search/spare/6_final.odb", "build/compact/sources.inputs", "build/compact/src/patched", "build/compact/src/rtl/cdef_pkg.sv", "build/compact/src/rtl/axil_regfile.sv", "build/compact/src/rtl/candidate_sched.sv", "build/compact/src/rtl/cdef_search.sv", "build/compact/src/rtl/clock_gate.sv", "build/compact/src/rtl/direction_search.sv", "build/compact/src/rtl/error_accum.sv", "build/compact/src/rtl/filter_lane.sv", "build/compact/src/rtl/pixel_writer.sv", "build/compact/src/rtl/result_stream.sv", "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/window_reader.sv", "build/compact/src/model/cdef_model_pkg.sv", "build/compact/src/tb/cdef_search_tb.sv", "build/compact/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/compact/platform/setRC.tcl", "build/compact/platform/rcx_patterns.rules", "build/compact/synth/cdef_search.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "compact_slvt_heavy"
build = "make compact-fault-slvt FAULT_COPY=1"
command = "make compact-vt-share"
says = "against 32%, FAIL"
needs = ["build/compact/flow/results/asap7/cdef_search/base/6_final.odb", "build/compact/sources.inputs", "build/compact/src/patched", "build/compact/src/rtl/cdef_pkg.sv", "build/compact/src/rtl/axil_regfile.sv", "build/compact/src/rtl/candidate_sched.sv", "build/compact/src/rtl/cdef_search.sv", "build/compact/src/rtl/clock_gate.sv", "build/compact/src/rtl/direction_search.sv", "build/compact/src/rtl/error_accum.sv", "build/compact/src/rtl/filter_lane.sv", "build/compact/src/rtl/pixel_writer.sv", "build/compact/src/rtl/result_stream.sv", "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/window_reader.sv", "build/compact/src/model/cdef_model_pkg.sv", "build/compact/src/tb/cdef_search_tb.sv", "build/compact/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/compact/platform/setRC.tcl", "build/compact/platform/rcx_patterns.rules", "build/compact/synth/cdef_search.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "compact_frozen_cells_kept"
build = "make fault-compact-banned FAULT_COPY=1"
command = "make compact-spare-banned"
says = "24883 banned cells in the layout"
needs = ["build/flow/results/asap7/cdef_search/base/6_final.def", "build/flow/results/asap7/cdef_search/base/6_final.v", "build/compact/flow/results/asap7/cdef_search/spare/6_final.def", "build/compact/flow/results/asap7/cdef_search/spare/6_final.v", "build/compact/sources.inputs", "build/compact/src/patched", "build/compact/src/rtl/cdef_pkg.sv", "build/compact/src/rtl/axil_regfile.sv", "build/compact/src/rtl/candidate_sched.sv", "build/compact/src/rtl/cdef_search.sv", "build/compact/src/rtl/clock_gate.sv", "build/compact/src/rtl/direction_search.sv", "build/compact/src/rtl/error_accum.sv", "build/compact/src/rtl/filter_lane.sv", "build/compact/src/rtl/pixel_writer.sv", "build/compact/src/rtl/result_stream.sv", "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/window_reader.sv", "build/compact/src/model/cdef_model_pkg.sv", "build/compact/src/tb/cdef_search_tb.sv", "build/compact/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/compact/platform/setRC.tcl", "build/compact/platform/rcx_patterns.rules", "build/compact/synth/cdef_search.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "compact_spare_cluster_missing"
build = "make compact-fault-spare-uncovered FAULT_COPY=1"
command = "make compact-check-spare"
says = "cells beyond 20 um of a complete cluster"
needs = ["build/compact/flow/results/asap7/cdef_search/base/6_final.def", "build/compact/flow/results/asap7/cdef_search/spare/6_final.def", "build/compact/sources.inputs", "build/compact/src/patched", "build/compact/src/rtl/cdef_pkg.sv", "build/compact/src/rtl/axil_regfile.sv", "build/compact/src/rtl/candidate_sched.sv", "build/compact/src/rtl/cdef_search.sv", "build/compact/src/rtl/clock_gate.sv", "build/compact/src/rtl/direction_search.sv", "build/compact/src/rtl/error_accum.sv", "build/compact/src/rtl/filter_lane.sv", "build/compact/src/rtl/pixel_writer.sv", "build/compact/src/rtl/result_stream.sv", "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/window_reader.sv", "build/compact/src/model/cdef_model_pkg.sv", "build/compact/src/tb/cdef_search_tb.sv", "build/compact/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/compact/platform/setRC.tcl", "build/compact/platform/rcx_patterns.rules", "build/compact/synth/cdef_search.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true

[[fault]]
name = "compact_extra_bench_commit_kept"
build = "make fault-extra-commit-kept-compact FAULT_COPY=1"
command = "make extra-bench-compact"
says = "EXTRA FAIL"
needs = ["build/compact/sources.inputs", "build/compact/src/patched", "build/compact/src/rtl/cdef_pkg.sv", "build/compact/src/rtl/axil_regfile.sv", "build/compact/src/rtl/candidate_sched.sv", "build/compact/src/rtl/cdef_search.sv", "build/compact/src/rtl/clock_gate.sv", "build/compact/src/rtl/direction_search.sv", "build/compact/src/rtl/error_accum.sv", "build/compact/src/rtl/filter_lane.sv", "build/compact/src/rtl/pixel_writer.sv", "build/compact/src/rtl/result_stream.sv", "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/window_reader.sv", "build/compact/src/model/cdef_model_pkg.sv", "build/compact/src/tb/cdef_search_tb.sv", "build/compact/src/tb/cdef_search_tests.svh", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules", "build/eco/kit/banned_cells.txt", "build/compact/platform/setRC.tcl", "build/compact/platform/rcx_patterns.rules", "build/compact/synth/cdef_search.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.v", "build/compact/flow/results/asap7/cdef_search/base/1_2_yosys.sdc"]
release = true
