include = ["signoff/hornbill_tsu.limits.toml", "signoff/hornbill_tsu.bumps.toml"]
design = "designs/hornbill_tsu_metal.json"

# The LAT_CLAMP revision: the latency clamp flags added to the signed-off 862.5 MHz top by a metal-only
# ECO on its spare cells, with the partitions of the 862.5 MHz revision. The netlist for equivalence is the
# patched RTL's synthesis, and the base layers, ports and pins are those of the 862.5 MHz top.
[vars]
func_sdc = "flow/hornbill_tsu/func_862.sdc"
workload = "test=workload"
port_report = "build/signoff/tsu_port_eco/report.json"

[files]
synth = "build/hornbill_tsu_metal/1_synth.v"
odb = "build/hornbill_tsu_metal/6_final.odb"
gds = "build/hornbill_tsu_metal/6_final.gds"

[frozen]
start = "build/hornbill_tsu_eco/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[timing.clock]]
name = "clk_cap"
modes = ["func"]
period_ns = 1.15942
uncertainty_ns = [0.008, 0.0362]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "tsu_port"
lef = "build/tsu_port_eco/tsu_port.lef"
gds = "build/tsu_port_eco/6_final.gds"
lib = { slow = "build/tsu_port_eco/tsu_port_SS.lib", typical = "build/tsu_port_eco/tsu_port_TT.lib", fast = "build/tsu_port_eco/tsu_port_FF.lib" }
report = "$port_report"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hornbill_tsu/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops and chains are added by the flow after floorplan and global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_haddr[31]", "ahb_haddr[30]", "ahb_haddr[29]", "ahb_haddr[28]", "ahb_haddr[27]", "ahb_haddr[26]", "ahb_haddr[25]", "ahb_haddr[24]", "ahb_haddr[23]", "ahb_haddr[22]", "ahb_haddr[21]", "ahb_haddr[20]", "ahb_haddr[19]", "ahb_haddr[18]", "ahb_haddr[17]", "ahb_haddr[16]", "ahb_haddr[15]", "ahb_haddr[14]"]
reason = "the slave treats every beat as a single transfer, so HTRANS[1] alone separates NONSEQ and SEQ from IDLE and BUSY, and the system decodes the upper address bits into ahb_hsel"

[power]
workload = "$workload"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_cap_n", "rst_ahb_n", "rst_ref_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by tsu_sync2 in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.ack", "u_ref_cdc.toggle"]
reason = "request and acknowledge of the register crossing's four-phase handshake, and the reference sample toggle, each through tsu_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.access_address", "u_cfg_cdc.access_wdata", "u_cfg_cdc.access_write"]
reason = "held by the AHB side from request to acknowledge, and used by the capture side only from the synchronized request on"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.response_rdata", "u_cfg_cdc.held_error"]
reason = "loaded by the capture side when the access ends, ahead of the acknowledge, and read by the AHB side only from the synchronized acknowledge on"

[[crossing]]
scheme = "qualified"
from = ["u_ref_cdc.ref_hold"]
reason = "loaded at ref_valid with the toggle, and taken into the capture domain only on a change of the synchronized toggle"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports are timed in func too, and in shift every port gets half a period on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# MUTANTS
# The revision changes tsu_regs and tsu_stats, and the top's wiring between them, so the draw is taken from
# those. The other modules' mutants are judged in the 862.5 MHz revision, whose bench this one extends.
[[mutants.keep]]
module = "tsu_clkgate"
reason = "unchanged from the 862.5 MHz revision"

[[mutants.keep]]
module = "tsu_port"
reason = "unchanged from the 862.5 MHz revision"

[[mutants.keep]]
module = "tsu_sram_stats"
reason = "unchanged from the 862.5 MHz revision"

[[mutants.keep]]
module = "tsu_reset_sync"
reason = "unchanged from the 862.5 MHz revision"

[[mutants.keep]]
module = "tsu_ahb"
reason = "unchanged from the 862.5 MHz revision"

[[mutants.keep]]
module = "tsu_cfg_cdc"
reason = "unchanged from the 862.5 MHz revision"

[[mutants.keep]]
module = "tsu_ref_cdc"
reason = "unchanged from the 862.5 MHz revision"

[[mutants.keep]]
module = "tsu_status"
reason = "unchanged from the 862.5 MHz revision"
