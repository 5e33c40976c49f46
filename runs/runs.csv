run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,cell area (um2)
slice_map_area,fec_slice,detailed placement,29.7,0,-14.8,,,2543
slice_map_delay,fec_slice,detailed placement,13.6,0,-14.5,,,2204
slice_map_lvt,fec_slice,detailed placement,24.7,0,-14.4,,,2198
seq_place,fec_seq,detailed placement,42.3,0,-0.4,,,2218
