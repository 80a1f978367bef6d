# ============================================================================
# kex_engine.common.toml : modes, ports, macros and crossings of both revisions
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port is driven by a BUFx4 and loaded with 5 fF, as the SDC sets.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name      = "install_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "entropy_*"
modes     = ["shift"]
input_ns  = [0.0, 0.26]
output_ns = [0.0, 0.26]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.80]
output_ns = [0.0, 0.80]

# The tester gets 40% of the shift clock's period on each side of a chain,
# and the chains keep that share at the functional periods.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 40]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The kit ships an empty stub for two of them and a model that ORs writes
# for the third, so all three take the project's own models.
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_fab
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["func"]
reason = "asynchronous resets, each into a reset_sync of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.req_toggle$*"]
reason = "request toggle into clk_core through u_ahb_bridge.u_sync_req"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.ack_toggle$*"]
reason = "acknowledge toggle into clk_fab through u_ahb_bridge.u_sync_ack"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2$*"]
reason = "synchronized core reset into clk_fab through u_ahb_bridge.u_sync_core_reset, so that the bridge halves realign"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.irq$*"]
reason = "interrupt register into clk_fab through u_ahb_bridge.u_sync_irq, driving ahb_irq"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.req_addr[*", "u_ahb_bridge.req_write$*", "u_ahb_bridge.req_wdata[*"]
reason = "held from before the request toggle until the acknowledge, and read in clk_core only while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.resp_performed$*", "u_ahb_bridge.resp_data[*"]
reason = "change only together with the acknowledge toggle, and are read in clk_fab after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement, while the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_haddr[0]", "ahb_haddr[1]",
          "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
          "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
          "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
          "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "AHB-Lite inputs that the interface ignores. A transfer is taken on ahb_htrans[1] alone, bursts are served beat by beat, protection and locking are not used, and only the word address bits 11:2 are decoded."

[[allow]]
what   = "constant_output"
names  = ["m_axis_tkeep"]
reason = "m_axis_tkeep is always all ones"

[[allow]]
what   = "constant_output"
names  = ["install_data[488]", "install_data[489]", "install_data[490]", "install_data[491]",
          "install_data[492]", "install_data[493]", "install_data[494]", "install_data[495]",
          "install_data[496]", "install_data[497]", "install_data[498]", "install_data[499]",
          "install_data[500]", "install_data[501]", "install_data[502]", "install_data[503]",
          "install_data[504]", "install_data[505]", "install_data[506]", "install_data[507]",
          "install_data[508]", "install_data[509]", "install_data[510]", "install_data[511]"]
reason = "bits 511:488 of the install record are reserved and always 0"
