include = "signoff/hob_slice.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "main"
stage = "22_load_eco"

[files]
synth = "build/flow/main/synth/hob_slice.v"
odb = "build/flow/$variant/$stage.odb"
gds = "build/flow/$variant/hob_slice.gds"

# OUTLINE
# Die of the fixed RTL: 53% starting utilization at 1.4 to 1 on its synthesis, a core of
# 268.488 x 191.700 um in a die of 272.808 x 196.020 um (53,475.824 um2; 53,149.06 at the freeze RTL,
# whose synthesis had 0.6% less cell area)

[[goal]]
figure = "die_area_um2"
max = 53475.83

# MODES

[[mode]]
name = "full"
sdc = ["sdc/full.sdc"]

[[mode]]
name = "half"
sdc = ["sdc/half.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

# POWER

[power]
workload = "test=workload"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from the core section to the register port section"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words on 4-byte addresses, so the two lowest address bits are not decoded"

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["u_cfg_regs.*"]
to = ["scan_out"]
modes = ["full", "half"]
reason = "scan_out carries the last register port flop of each chain, which the stitch picks by place, and is read only in the shift mode; listed first, because a chain may end on a flop that another entry lists as the source of a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.command_ack_q", "u_cfg_regs.command_req", "u_cfg_regs.copy_ack_q", "u_cfg_regs.copy_req", "u_cfg_regs.status_ack", "u_cfg_regs.status_req_q", "u_cfg_regs.swap_toggle"]
reason = "request, acknowledge and toggle bits of the register copy, map command, status and swap handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
reason = "reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_cfg.stage1", "u_rst_cfg.stage2"]
reason = "reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_cfg_regs.u_sync_core_run.stage1", "u_core_mux.ln3_reset_meta", "u_core_mux.ln6_reset_meta"]
reason = "core reset into the synchronizers of the register side and of each mux enable chain"

[[crossing]]
scheme = "other"
from = ["u_cfg_regs.clear_ln3", "u_cfg_regs.clear_ln6"]
reason = "the register side clears the idle line clock's mux enable chain asynchronously after 16 cfg_clk cycles of core reset, and no sooner than 13 cfg_clk cycles after mode_half last selected that chain, when a running chain has emptied itself; the chain's flops feed each other and the other chain, which the reset scheme does not describe"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.command_data"]
to = ["u_slot_map.ram_wdata"]
reason = "map command held by the register side while the command handshake's synchronized request is acted on"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.command_is_active", "u_cfg_regs.command_word"]
to = ["u_slot_map.ram_addr"]
reason = "map command held by the register side while the command handshake's synchronized request is acted on"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.command_is_write"]
to = ["u_slot_map.cmd_read", "u_slot_map.ram_we"]
reason = "map command held by the register side while the command handshake's synchronized request is acted on"

[[crossing]]
scheme = "other"
from = ["u_core_mux.ln3_enable", "u_core_mux.ln3_stage1", "u_core_mux.ln3_stage2"]
to = ["u_core_mux.ln6_stage1"]
reason = "each mux enable chain starts only while the three flops of the other chain are low on its own falling edge, and raises its enable only after two samples of the request, so a start that loses a race between close edges is withdrawn before its enable rises; the first stage also feeds the enable and the other chain, which the synchroniser scheme does not describe, so the testbench and the RTL switchover simulation check the core clock phases"

[[crossing]]
scheme = "other"
from = ["u_core_mux.ln6_enable", "u_core_mux.ln6_stage1", "u_core_mux.ln6_stage2"]
to = ["u_core_mux.ln3_stage1"]
reason = "each mux enable chain starts only while the three flops of the other chain are low on its own falling edge, and raises its enable only after two samples of the request, so a start that loses a race between close edges is withdrawn before its enable rises; the first stage also feeds the enable and the other chain, which the synchroniser scheme does not describe, so the testbench and the RTL switchover simulation check the core clock phases"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_mux.ln3_enable"]
to = ["u_sync_mode.stage1"]
reason = "the core takes its mode from the ln3 chain's enable through a two-flop synchronizer on core_clk, so it runs HALF only once the mux has handed core_clk to ln3"

[[crossing]]
scheme = "other"
from = ["mode_half"]
to = ["u_core_mux.ln3_stage1", "u_core_mux.ln6_stage1"]
reason = "mode_half is an outside pin that each mux enable chain samples with the other chain's flops on the falling edge of its line clock, as in any glitch-free clock mux; the first stage also feeds the enable and the other chain, which the synchroniser scheme does not describe"

[[crossing]]
scheme = "reset"
from = ["mode_half"]
to = ["u_cfg_regs.clear_ln3", "u_cfg_regs.clear_ln6", "u_cfg_regs.ln3_timer", "u_cfg_regs.ln6_timer"]
reason = "mode_half resets the register side's recovery timer and clear of the mux enable chain that it selects asynchronously, so the clear leaves that chain at once however short the selection"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot_pending"]
to = ["u_cfg_regs.seen_pending"]
reason = "status snapshot held by the core side while the status handshake's synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot_omfi"]
to = ["u_cfg_regs.seen_omfi"]
reason = "status snapshot held by the core side while the status handshake's synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot_mfas"]
to = ["u_cfg_regs.seen_mfas"]
reason = "status snapshot held by the core side while the status handshake's synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot_half"]
to = ["u_cfg_regs.seen_half"]
reason = "status snapshot held by the core side while the status handshake's synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot_busy"]
to = ["u_cfg_regs.seen_busy"]
reason = "status snapshot held by the core side while the status handshake's synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot_bank"]
to = ["u_cfg_regs.seen_bank"]
reason = "status snapshot held by the core side while the status handshake's synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot_status"]
to = ["u_cfg_regs.seen_aligned", "u_cfg_regs.seen_in_frame", "u_cfg_regs.seen_mfas_lock", "u_cfg_regs.seen_omfi_lock"]
reason = "status snapshot held by the core side while the status handshake's synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.copy_pt"]
to = ["u_cfg_regs.pt_next"]
reason = "register set held by the register side while the copy handshake's synchronized request loads it into the core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.copy_prov"]
to = ["u_cfg_regs.prov_next"]
reason = "register set held by the register side while the copy handshake's synchronized request loads it into the core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.command_rdata"]
to = ["u_cfg_regs.map_rdata_q"]
reason = "map read data held by the core side until the command handshake's synchronized acknowledge is taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.copy_delay"]
to = ["u_cfg_regs.delay_next"]
reason = "register set held by the register side while the copy handshake's synchronized request loads it into the core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.copy_sys_mf_load"]
to = ["u_cfg_regs.cfg_sys_mf", "u_cfg_regs.cfg_sys_mf_load"]
reason = "register set held by the register side while the copy handshake's synchronized request loads it into the core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.copy_sys_mf"]
to = ["u_cfg_regs.cfg_sys_mf"]
reason = "register set held by the register side while the copy handshake's synchronized request loads it into the core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.copy_jc_thresh"]
to = ["u_cfg_regs.cfg_jc_thresh"]
reason = "register set held by the register side while the copy handshake's synchronized request loads it into the core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot_alarm"]
to = ["u_cfg_regs.alarm_q", "u_cfg_regs.fp_error_q", "u_cfg_regs.tag_error_q"]
reason = "status snapshot held by the core side while the status handshake's synchronized request is taken"

