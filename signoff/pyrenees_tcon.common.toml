include = "signoff/pyrenees_tcon.limits.toml"

# The mutant proofs of the top ran into their time-out on a loaded machine, and an undecided mutant counts as
# a survivor. With four times the default, one CI run still left the comparator mutant of the row scheduler
# undecided, which other runs prove equivalent in well under a second, so every time-out is eight times its
# default.
patience = 8

# power over the frame whose figures the workload run measures
[power]
from_ns = "frame_start_ns"
to_ns = "frame_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/pyrenees_tcon.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyrenees_tcon.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "dphy_rx"
lef = "views/dphy_rx.lef"
lib = { slow = "views/dphy_rx_slow_1p08V_125C.lib", typical = "views/dphy_rx_typ_1p20V_25C.lib", fast = "views/dphy_rx_fast_1p32V_m40C.lib" }
model = ["model/dphy_rx_model.sv"]

[[macro]]
name = "column_partition"
lef = "build/pyrenees_tcon/partition_views/column_partition.lef"
gds = "build/column_partition/results/7_eco.gds"
lib = { slow = "build/pyrenees_tcon/partition_views/column_partition_slow.lib", typical = "build/pyrenees_tcon/partition_views/column_partition_typ.lib", fast = "build/pyrenees_tcon/partition_views/column_partition_fast.lib" }

[[timing.analog_port]]
name = ["dphy_clk_p", "dphy_clk_n", "dphy_d0_p", "dphy_d0_n", "dphy_d1_p", "dphy_d1_n"]
reason = "D-PHY lane pins go straight to the receiver macro's analog inputs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[timing.port]]
name = "col*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "row_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.u_fifo.write_gray", "u_receiver.u_stream.read_ready", "u_reg_request.request_toggle", "u_reg_response.response_toggle", "u_receiver.u_config_send.send_toggle", "u_receiver.u_config_take.take_toggle", "u_lookup.table_state", "u_status.flag", "u_apb_regs.event_ack"]
reason = "Gray write pointer of the pixel FIFO, the FIFO read side's ready flag, the toggles of the register handshake and of the DSI_CONFIG copy, the lookup's Gray-coded table state and the four-phase event flags each cross through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_apb_regs.u_core_reset_sync.stage1", "u_lookup_reset.stage1", "u_apb_link_core.stage1"]
reason = "the core reset is taken as data into clk_apb for the PSLVERR rule and for the APB side of the register handshake, and into the lookup's reset synchronizer, whose assertions are synchronous"

[[crossing]]
scheme = "synchroniser"
from = ["rst_apb_n"]
to = ["u_core_link_apb.stage1"]
reason = "the APB reset is taken as data into clk_core for the core side of the register handshake, whose assertion is synchronous"

[[crossing]]
scheme = "qualified"
from = ["u_reg_request.request_bundle", "u_reg_response.response_bundle", "u_receiver.u_config_send.send_bundle", "u_receiver.u_fifo.memory"]
reason = "handshake bundles, the DSI_CONFIG copy's among them, are held from the request toggle until its acknowledge, and a FIFO word is read only once the synchronized write pointer shows it"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_partition*.rst_core_n"]
reason = "each partition synchronizes the core reset at its own pin, checked by the partition's own crossing check"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_phy_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain that the reset reaches"

[[crossing]]
scheme = "reset"
from = ["u_receiver.u_byte_reset.stage2", "u_receiver.u_phy_reset_sync.stage2"]
modes = ["func"]
reason = "the byte side's synchronized reset clears the FIFO's write side, and its copy synchronized into clk_core flushes the read side"

# inputs that the register file does not decode
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset, the upper write strobes and the upper write data are not decoded"

[[mutants.keep]]
module = "dphy_rx"
reason = "behavioural model of the receiver macro; its output delay stands for the macro's clock-to-output and keeps the capture registers free of a race"

# A metal-only fix reroutes nets beside the paths that it touches, so the base of an ECO keeps hold margin.
[[goal]]
figure = "hold_slack_ns"
min = 0.05
