name,figure,value
vdu,bench_after_flush_0_insn_per_cycle,2
vdu,bench_after_flush_0_uops_per_cycle,4
vdu,bench_after_flush_1_insn_per_cycle,2
vdu,bench_after_flush_1_uops_per_cycle,4
vdu,bench_after_flush_2_insn_per_cycle,2
vdu,bench_after_flush_2_uops_per_cycle,4
vdu,bench_after_flush_3_insn_per_cycle,2
vdu,bench_after_flush_3_uops_per_cycle,4
vdu,bench_cap1_uops_per_cycle,1
vdu,bench_cap2_uops_per_cycle,2
vdu,bench_cap3_uops_per_cycle,3
vdu,bench_cap4_uops_per_cycle,4
vdu,bench_cap_after_drain_uops_per_cycle,3
vdu,bench_cap_after_flush_uops_per_cycle,2
vdu,bench_cycles,747
vdu,bench_dequeue_latency_max,4
vdu,bench_insn_per_cycle,2
vdu,bench_lmul8_insn_per_cycle,0.5
vdu,bench_lmul8_mask_insn_per_cycle,0.888
vdu,bench_lmul8_mask_uops_per_cycle,4
vdu,bench_lmul8_uops_per_cycle,4
vdu,bench_load_mask_insn_per_cycle,1.6
vdu,bench_load_mask_uops_per_cycle,4
vdu,bench_memchr_insn_per_cycle,1.776
vdu,bench_memchr_uops_per_cycle,4
vdu,bench_mode1_insn_per_cycle,1.45
vdu,bench_mode1_uops_per_cycle,1.81
vdu,bench_single_slot_insn_per_cycle,1.987
vdu,bench_single_slot_uops_per_cycle,2.133
vdu,bench_uops_per_cycle,4
vdu,bench_vset_pairs_insn_per_cycle,2
vdu,bench_vset_pairs_uops_per_cycle,1
vdu,bench_workload_end_ns,718.8
vdu,bench_workload_start_ns,93.8
vdu,cell_area_um2,8841.15
vdu,core_area_um2,26241.8
vdu,die_area_um2,27680
vdu,excepted_endpoints,0
vdu,exceptions,1
vdu,hold_slack_ns,0.003015
vdu,period_ns,1.25
vdu,power_mw,132.748
vdu,setup_slack_ns,0.012515
vdu,synth_cells,56210
vdu,timed_endpoints,50311
vdu,wire_length_um,725450
vdu_eco1,bench_after_flush_0_insn_per_cycle,2
vdu_eco1,bench_after_flush_0_uops_per_cycle,4
vdu_eco1,bench_after_flush_1_insn_per_cycle,2
vdu_eco1,bench_after_flush_1_uops_per_cycle,4
vdu_eco1,bench_after_flush_2_insn_per_cycle,2
vdu_eco1,bench_after_flush_2_uops_per_cycle,4
vdu_eco1,bench_after_flush_3_insn_per_cycle,2
vdu_eco1,bench_after_flush_3_uops_per_cycle,4
vdu_eco1,bench_cap1_uops_per_cycle,1
vdu_eco1,bench_cap2_uops_per_cycle,2
vdu_eco1,bench_cap3_uops_per_cycle,3
vdu_eco1,bench_cap4_uops_per_cycle,4
vdu_eco1,bench_cap_after_drain_uops_per_cycle,3
vdu_eco1,bench_cap_after_flush_uops_per_cycle,2
vdu_eco1,bench_cycles,747
vdu_eco1,bench_dequeue_latency_max,4
vdu_eco1,bench_insn_per_cycle,2
vdu_eco1,bench_lmul8_insn_per_cycle,0.5
vdu_eco1,bench_lmul8_mask_insn_per_cycle,0.888
vdu_eco1,bench_lmul8_mask_uops_per_cycle,4
vdu_eco1,bench_lmul8_uops_per_cycle,4
vdu_eco1,bench_load_mask_insn_per_cycle,1.6
vdu_eco1,bench_load_mask_uops_per_cycle,4
vdu_eco1,bench_memchr_insn_per_cycle,1.776
vdu_eco1,bench_memchr_uops_per_cycle,4
vdu_eco1,bench_mode1_insn_per_cycle,1.45
vdu_eco1,bench_mode1_uops_per_cycle,1.81
vdu_eco1,bench_single_slot_insn_per_cycle,1.987
vdu_eco1,bench_single_slot_uops_per_cycle,2.133
vdu_eco1,bench_uops_per_cycle,4
vdu_eco1,bench_vset_pairs_insn_per_cycle,2
vdu_eco1,bench_vset_pairs_uops_per_cycle,1
vdu_eco1,bench_workload_end_ns,718.8
vdu_eco1,bench_workload_start_ns,93.8
vdu_eco1,cell_area_um2,8614.16
vdu_eco1,core_area_um2,26241.8
vdu_eco1,die_area_um2,27680
vdu_eco1,excepted_endpoints,0
vdu_eco1,exceptions,2
vdu_eco1,hold_slack_ns,0.003604
vdu_eco1,period_ns,1.25
vdu_eco1,power_mw,132.223
vdu_eco1,setup_slack_ns,0.007536
vdu_eco1,synth_cells,56241
vdu_eco1,timed_endpoints,40612
vdu_eco1,wire_length_um,699809
