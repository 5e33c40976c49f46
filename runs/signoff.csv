name,figure,value
dunlin_fec,bench_coded_bits_per_cycle,512
dunlin_fec,cell_area_um2,6535.54
dunlin_fec,core_area_um2,82171.5
dunlin_fec,die_area_um2,83443.3
dunlin_fec,excepted_endpoints,0
dunlin_fec,exceptions,4
dunlin_fec,hold_slack_ns,0.003974
dunlin_fec,period_ns,0.941
dunlin_fec,power_mw,215.721
dunlin_fec,setup_slack_ns,0.030599
dunlin_fec,synth_cells,23112
dunlin_fec,timed_endpoints,41274
dunlin_fec,wire_length_um,847132
dunlin_fec_late,bench_coded_bits_per_cycle,512
dunlin_fec_late,cell_area_um2,6578.1
dunlin_fec_late,core_area_um2,82171.5
dunlin_fec_late,die_area_um2,83443.3
dunlin_fec_late,disturbed_share,0.000493433
dunlin_fec_late,excepted_endpoints,0
dunlin_fec_late,exceptions,4
dunlin_fec_late,hold_slack_ns,0.003832
dunlin_fec_late,period_ns,0.941
dunlin_fec_late,power_mw,219.343
dunlin_fec_late,setup_slack_ns,0.010475
dunlin_fec_late,synth_cells,23106
dunlin_fec_late,timed_endpoints,41274
dunlin_fec_late,wire_length_um,872671
fec_seq,bench_coded_bits_per_cycle,512
fec_seq,cell_area_um2,2421.4
fec_seq,core_area_um2,4259.01
fec_seq,die_area_um2,4548.51
fec_seq,excepted_endpoints,0
fec_seq,exceptions,2
fec_seq,hold_slack_ns,0.007354
fec_seq,period_ns,0.941
fec_seq,power_mw,12.4908
fec_seq,setup_slack_ns,0.028982
fec_seq,synth_cells,16788
fec_seq,timed_endpoints,12654
fec_seq,wire_length_um,80809.3
fec_seq_late,bench_coded_bits_per_cycle,512
fec_seq_late,cell_area_um2,2421.4
fec_seq_late,core_area_um2,4259.01
fec_seq_late,die_area_um2,4548.51
fec_seq_late,disturbed_share,0
fec_seq_late,excepted_endpoints,0
fec_seq_late,exceptions,2
fec_seq_late,hold_slack_ns,0.007354
fec_seq_late,period_ns,0.941
fec_seq_late,power_mw,12.4908
fec_seq_late,setup_slack_ns,0.028982
fec_seq_late,synth_cells,16788
fec_seq_late,timed_endpoints,12654
fec_seq_late,wire_length_um,80809.3
fec_slice,bench_coded_bits_per_cycle,512
fec_slice,cell_area_um2,2329.05
fec_slice,core_area_um2,10265.4
fec_slice,die_area_um2,10782.6
fec_slice,excepted_endpoints,0
fec_slice,exceptions,2
fec_slice,hold_slack_ns,0.000778
fec_slice,period_ns,0.941
fec_slice,power_mw,39.9293
fec_slice,setup_slack_ns,0.014186
fec_slice,synth_cells,12408
fec_slice,timed_endpoints,10166
fec_slice,wire_length_um,162946
fec_slice_late,bench_coded_bits_per_cycle,512
fec_slice_late,cell_area_um2,2329.05
fec_slice_late,core_area_um2,10265.4
fec_slice_late,die_area_um2,10782.6
fec_slice_late,disturbed_share,0
fec_slice_late,excepted_endpoints,0
fec_slice_late,exceptions,2
fec_slice_late,hold_slack_ns,0.000778
fec_slice_late,period_ns,0.941
fec_slice_late,power_mw,39.9293
fec_slice_late,setup_slack_ns,0.014186
fec_slice_late,synth_cells,12408
fec_slice_late,timed_endpoints,10166
fec_slice_late,wire_length_um,162946
