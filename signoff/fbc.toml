# ------------------------------------------------------------------------------
# fbc.toml    Sign-off configuration of the fbc block
# ------------------------------------------------------------------------------
include = "signoff/fbc.limits.toml"
design  = "design.json"
patience = 3

# The signed-off layout is the ECO's: the routed block with the hold and
# port-clock buffers of flow/eco.tcl, rerouted incrementally
[files]
synth = "build/fbc/1_synth.v"
odb   = "build/fbc_eco/6_final.odb"
gds   = "build/fbc_eco/6_final.gds"

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
# Everything links against the kit that flow/kit_setup.sh builds, which holds
# no fakeram_256x128.
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef",
       "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/kit/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/kit/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
lib  = ["build/kit/lib/asap7sc7p5t_*_*VT_SS_nldm_*.lib"]

[[corner]]
name = "TT"
lib  = ["build/kit/lib/asap7sc7p5t_*_*VT_TT_nldm_*.lib"]

[[corner]]
name = "FF"
lib  = ["build/kit/lib/asap7sc7p5t_*_*VT_FF_nldm_*.lib"]

# The SRAM has only a typical view, used at every corner
[[macro]]
name = "fakeram_256x64"
lef  = "build/kit/lef/fakeram_256x64.lef"
lib  = "build/kit/lib/fakeram_256x64.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fbc_func.sdc", "constraints/fbc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fbc_shift.sdc", "constraints/fbc.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The scan ports are unused in functional operation. The SDC gives them half
# the core_clk cycle outside there, so that they stay timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after floorplan and are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Registers that synthesis removed
# ------------------------------------------------------------------------------
# The abort marker's context has no reset and its abort bit is only ever
# loaded with 1, so synthesis ties the bit off. Unpaired, it left the RTL
# match unable to prove row_ctx's abort bit, which then rests on the check's
# random cycles.
[[retimed]]
registers = ["u_tile_former.abort_ctx_q[9]"]
reason    = "synthesis replaces the abort bit of the abort marker context, which has no reset and is only ever loaded with 1, by a constant 1"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "each reset port enters its own three-stage synchronizer, which synchronizes assertion and release"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "presetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so in shift the reset ports drive their domains directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_q*", "u_apb_bridge.align_q*"]
reason = "request toggle and align toggle of the APB handshake, each into its own two-stage synchronizer in core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.acknowledge_q*", "u_apb_bridge.echo_q*", "u_apb_bridge.live_q*", "u_regs.irq_core*"]
reason = "acknowledge toggle, align echo, core live flag and interrupt level, each into its own two-stage synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_write_q*", "u_apb_bridge.held_addr_q*", "u_apb_bridge.held_wdata_q*", "u_apb_bridge.held_strb_q*"]
reason = "access fields held in pclk from a cycle before the request toggles, sampled in core_clk only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_rdata_q*"]
reason = "read data held in core_clk from before the acknowledge toggles, sampled in pclk one cycle after the synchronized toggle"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The block is fed over its M9 supply pins, which cover the whole block
[power]
mode = "func"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_ref_arid", "m_ref_arsize", "m_ref_arburst", "m_ref_arlock", "m_ref_arcache",
          "m_ref_arprot", "m_ref_arqos", "m_ref_arlen[4]", "m_ref_arlen[5]", "m_ref_arlen[6]",
          "m_ref_arlen[7]", "m_ref_araddr[0]", "m_ref_araddr[1]", "m_ref_araddr[2]",
          "m_ref_araddr[3]", "m_ref_araddr[4]",
          "m_out_awid", "m_out_awsize", "m_out_awburst", "m_out_awlock", "m_out_awcache",
          "m_out_awprot", "m_out_awqos", "m_out_awlen[4]", "m_out_awlen[5]", "m_out_awlen[6]",
          "m_out_awlen[7]", "m_out_awaddr[0]", "m_out_awaddr[1]", "m_out_awaddr[2]",
          "m_out_awaddr[3]", "m_out_awaddr[4]", "m_out_wstrb"]
reason = "fixed AXI fields of the specification's port section: one ID, 32-byte INCR beats, bursts of at most 16, 32-byte aligned addresses and whole-word writes"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "m_ref_rid", "m_ref_rlast", "m_out_bid"]
reason = "registers are word addressed; one AXI ID is used, so responses return in order and beats are counted from the burst length"
