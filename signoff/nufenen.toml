# ==============================================================================
# nufenen.toml : sign-off configuration of the chip
# ==============================================================================

include = "signoff/nufenen.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/nufenen/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/nufenen/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/nufenen/base/nufenen.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's behavioural core, with a read fault that the bench can place on one
# macro by plusargs
[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_fault_model.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The core is fed by its ten supply pads alone (five VDD, five VSS), whose
# current enters the pad ring's rail and reaches the core ring over straps:
# TopMetal2 straps that pdn.tcl draws to the pads of the east and west edges,
# and the straps of pad_straps.tcl on the north and south edges (VDD on
# TopMetal2, VSS on TopMetal1). The east and west pads are each given the
# strap nearest to them on the rail (at most 75 um from their edge), the
# north and south pads a point on their own strap where it meets their rail.
# The pad ring's own rail is not modelled.
[power]
sources.VDD = [["TopMetal2", 1855.59, 1052.0], ["TopMetal2", 303.21, 428.0],
               ["TopMetal2", 303.21, 1100.0], ["TopMetal2", 932.0, 1870.0],
               ["TopMetal2", 932.0, 290.0]]
sources.VSS = [["TopMetal2", 1842.09, 1078.66], ["TopMetal2", 316.71, 454.66],
               ["TopMetal2", 316.71, 1126.66], ["TopMetal1", 1056.0, 1850.0],
               ["TopMetal1", 1056.0, 308.0]]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Tester timing in scan shift, from the clk pin
[[timing.port]]
name     = ["fe_data*", "fe_trig", "spi_mosi", "spi_cs_n", "rst_n"]
modes    = ["shift"]
input_ns = [3.0, 12.0]

[[timing.port]]
name      = ["out_data*", "out_clk", "spi_miso"]
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 5000

# The output pads' Liberty limits (2.1 pF, 1.2 ns) lie below the 5 pF board
# load that the specification gives, while their delay tables reach beyond it.
[[timing.macro_pin]]
name   = ["gen_out_data*/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad"]
reason = "the specification's 5 pF board load exceeds the output pad's Liberty limit of 2.1 pF but lies within its delay tables"

[[timing.offset]]
name   = ["u_core.u_out_ser.lane_clk*"]
reason = "out_clk is launched on the falling edge of clk, half a core cycle away from the lane registers, so that it rises one and a half core periods (12.0 ns) after each lane change"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "every flop is replaced by sg13g2_sdfrbpq_1 before placement and the four chains and their lockup latches are stitched after it; with scan_en and test_mode low the scan muxes pass the functional data and the latches feed only scan inputs"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the fe or spi clock tree to the core tree; they feed only the next flop's scan input"

# ------------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "in test mode rst_n drives every reset directly, bypassing the synchronizers, and is held still while the chains shift"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_regs.*"]
reason = "the spi domain is released by rst_n directly, because spi_sclk is stopped while spi_cs_n is high and a synchronizer would swallow the first two bits of the first frame; rst_n rises at least 200 ns before spi_cs_n falls"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n"]
reason = "the core and fe domains are released through reset_sync"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
reason = "spi_cs_n high clears the SPI frame shifter asynchronously; it falls at least 50 ns before the first spi_sclk edge and rises after the last, so no edge meets a release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_cross_fifo.write_gray", "u_core.u_cross_fifo.write_binary[2]", "u_core.u_cross_fifo.write_alive",
          "u_core.u_cross_fifo.read_gray", "u_core.u_cross_fifo.read_binary[2]", "u_core.u_cross_fifo.read_alive"]
reason = "crossing FIFO pointers in Gray code (synthesis shares the top bit with the binary count) and the liveness flag of each side, through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_cross_fifo.*entry*"]
reason = "crossing FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fe_rx.aligned", "u_core.u_core_cfg.u_sync.q[0]"]
reason = "alignment status into the core and the synchronized fe_reset level on into the fe domain, through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_regs.control", "u_core.u_spi_regs.cfg_toggle", "u_core.u_spi_regs.bist_toggle",
          "u_core.u_spi_regs.clear_toggle", "u_core.u_spi_regs.arm_toggle", "u_core.u_spi_regs.snap_req_toggle"]
reason = "soft-reset levels, command toggles and the snapshot request, through sync_2ff in the core"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.latency", "u_core.u_spi_regs.pixel_cap", "u_core.u_spi_regs.strip_cap",
          "u_core.u_spi_regs.err_inj", "u_core.u_spi_regs.pixel_mask", "u_core.u_spi_regs.strip_mask"]
reason = "configuration held in the spi domain and copied into the core on the synchronized configuration toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_status.snap_ack_toggle"]
reason = "snapshot acknowledge into the spi domain, through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_status.snap_data"]
reason = "status snapshot held in the core from the request until the next one, loaded into the MISO shifter only once the synchronized acknowledge matches the request"

# ------------------------------------------------------------------------------
# Release 1.4 goals
# ------------------------------------------------------------------------------

# power at the workload at 8.0 ns, typical corner
[[goal]]
figure = "power_mw"
max    = 28.5

# clock network of the power report
[[goal]]
figure = "clock_power_mw"
max    = 8.5

# standard cells without fill, decap and taps, no more than release 1.2
[[goal]]
figure = "placed_cells"
max    = 48322

[[goal]]
figure = "cell_area_um2"
max    = 871674

# the 125 MHz grade
[[goal]]
figure = "period_ns"
max    = 8.0

# setup of each mode at the slow corner at 8.0 ns
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.030

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min    = 0.030

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min    = 0.030

# hold of each mode at the fast corner, no worse than release 1.2
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.069

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.069

[[goal]]
figure = "hold_slack_bist_fast_1p32V_m40C_ns"
min    = 0.069
