[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, released through two-stage reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req", "u_ctrl.commit_ack", "u_ctrl.core_up", "u_ctrl.pass_active", "u_ctrl.frame_flag", "u_ctrl.load_flag", "u_ctrl.cfg_half"]
reason = "commit request, acknowledge, core-up level and status bits cross as levels through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_*", "u_regs.bin_shift_last", "u_regs.g_bin_shift[*].word"]
reason = "the shadow configuration is held still while a commit is pending and is copied only when the synchronized request is high"

# the latency goal over every run of the bench, stalls included, where the limits' figure comes from
# the workload's run alone
[[goal]]
figure = "bench_max_latency_cycles"
max = 40
