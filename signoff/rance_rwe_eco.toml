# -----------------------------------------------------------------------------
# rance_rwe_eco.toml    Sign-off of the rance_rwe block after the kit ECO
# -----------------------------------------------------------------------------

include = "signoff/rance_rwe.limits.toml"
design  = "design.json"

# The reference netlist is the base's own synthesized netlist, from which
# the ECO netlist was made. Its banned cells are read from the kit's views of
# those cells alone (extra_lib below), which nothing of the ECO instantiates.
[files]
synth = "build/flow/synth/rance_rwe.v"
def   = "build/kit_eco/6_final.def"
gds   = "build/kit_eco/6_final.gds"

# =============================================================================
# Updated kit
# =============================================================================

# The Liberty and extraction rules of the run-time copy of make kit-update.
# Its Liberty lacks the banned cells. The extra files hold those cells alone,
# for the reference netlist, and make kit-checks shows that the ECO's own
# netlist instantiates none of them. [platform]
# is left at the kit's LEF, because the frozen start, the base DEF, names
# banned cells and does not read with the LEF copies; every other cell of
# the copies is the kit's own.
[[corner]]
name = "SS"
role = "slow"
rcx  = "build/kit_update/platforms/asap7/rcx_patterns.rules"
extra_lib = ["build/kit_update/reference/*_SS_*_banned.lib"]
lib  = ["build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz"]

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/kit_update/platforms/asap7/rcx_patterns.rules"
extra_lib = ["build/kit_update/reference/*_TT_*_banned.lib"]
lib  = ["build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz"]

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/kit_update/platforms/asap7/rcx_patterns.rules"
extra_lib = ["build/kit_update/reference/*_FF_*_banned.lib"]
lib  = ["build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
         "build/kit_update/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz"]

# =============================================================================
# Frozen base
# =============================================================================

# The start is the routed base that the stage copied in. Left out of keep:
# netlist and logic, because the majority and complex 0.33x cells are
# rebuilt from other gates; placement and base_layers, because the wider
# cells and the new parts are placed again and fill changes around them.
[frozen]
start = "build/kit_eco/input/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# =============================================================================
# Targets of the ECO
# =============================================================================

# Every banned cell keeps its instance name, so none of the base is removed.
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "router_violations"
max    = 0

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros and their simulation models
# =============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and stitched again by clock leaf net after the clock tree"

# =============================================================================
# Power
# =============================================================================

# The idle window is judged by the same file with -D power_start=idle_start_ns
# -D power_end=idle_end_ns, run with --only power into a folder of its own.
[vars]
power_start = "load_start_ns"
power_end   = "load_end_ns"

[power]
workload = "test=workload"
from_ns  = "$power_start"
to_ns    = "$power_end"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "constant_output"
names  = ["egress_desc[125]", "egress_desc[126]", "egress_desc[127]"]
reason = "descriptor bits 127:125 are reserved and always 0 at egress"

[[allow]]
what   = "unread_input"
names  = ["ack_data[16]", "ack_data[17]", "ack_data[18]", "ack_data[19]", "ack_data[20]", "ack_data[21]", "ack_data[22]", "ack_data[23]", "ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[30]", "ack_data[31]", "ack_data[32]", "ack_data[33]", "ack_data[34]", "ack_data[35]", "ack_data[36]", "ack_data[37]", "ack_data[38]", "ack_data[39]", "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]", "ack_data[46]", "ack_data[47]", "ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[51]", "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]"]
reason = "ack bits 63:16 are ignored by the block; only the tag and status are defined"

# =============================================================================
# Clock domain crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.rd_gray", "u_ingress_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step, through two-flop synchronisers; a pointer is cleared only while the other side is held in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.flush_request", "u_clock_reset.u_write_reset_sync.stage2"]
to     = ["u_clock_reset.u_request_sync.stage1", "u_clock_reset.u_read_reset_sync.stage1"]
reason = "core reset request and read side reset state, taken into pcie_clk for the FIFO reset handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.write_reset"]
to     = ["u_clock_reset.u_write_reset_sync.stage1"]
reason = "write side reset state of the FIFO reset handshake, taken into core_clk as the read side reset"

[[crossing]]
scheme = "reset"
from   = ["pcie_rst_n"]
to     = ["u_clock_reset.u_pcie_rst_sync.stage1"]
modes  = ["func"]
reason = "ingress reset pin, sampled on pcie_clk for both assertion and release so that ingress_ready changes only on pcie_clk edges"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.u_core_rst.chain"]
modes  = ["func"]
reason = "core reset pin, asserted at once into its own domain and released through a reset synchroniser; it reaches pcie_clk only through the FIFO reset handshake"

