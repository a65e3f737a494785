design = "eco/error_clear/design_fast.json"

# the register clock is divided outside from the core clock's source, edges aligned
related_clocks = [["clk", "reg_clk"]]

# the kit's memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

# scan_en is timed in the shift mode, where it switches
[[mode]]
name = "shift"
sdc = ["constraints/error_clear/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["axil_rresp", "axil_bresp[0]"]
reason = "reads always answer OKAY and writes answer OKAY or SLVERR, so these response bits never change"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the one scan chain that runs from register clock flops into core clock flops has a lockup latch at that change of clock"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["axil_arprot[0]", "axil_arprot[1]", "axil_arprot[2]", "axil_awprot[0]", "axil_awprot[1]", "axil_awprot[2]"]
reason = "the interface specification ignores the protection type: every access is treated alike"

[[allow]]
what = "unread_input"
names = ["axil_wdata[30]", "axil_wdata[31]"]
reason = "no writable register field lies in bits 31 and 30, which are reserved wherever a register can be written"

[[allow]]
what = "unread_input"
names = ["src_data[120]", "src_data[121]", "src_data[122]", "src_data[123]", "src_data[124]", "src_data[125]", "src_data[126]"]
reason = "bits 126:120 are zero in a source pixel beat and the superblock row in a source descriptor, which the engine ignores: the deblocked descriptor gives the position"

# Synthesis moves the filter lanes' registers of stages 1 to 4 across the grouping of the taps,
# the limit compares and the clamp, so that these registers have no partner of the same name and
# function. The synthesized netlist is proved equal to the RTL by the equivalence check, and
# sign-off's equiv check proves the final netlist equal to the synthesized one.
[[retimed]]
registers = ["g_lane*.u_lane.s1_negative*", "g_lane*.u_lane.s2_negative*", "g_lane*.u_lane.s2_positive_group*", "g_lane*.u_lane.s3_sum*", "g_lane*.u_lane.s3_positive_limit*", "g_lane*.u_lane.s3_negative_limit*", "g_lane*.u_lane.s4_clamped*", "g_lane*.u_lane.s4_negative*"]
reason = "synthesis moves the filter lanes' stage 1 to 4 registers over the tap grouping, the limit compares and the clamp; the synthesized netlist is proved equal to the RTL"
