# Pass the partitions' scan outputs to the ports while scan_en is high instead of in test mode
s/assign scan_out\[15:0\] = test_mode ? slice_scan_out/assign scan_out[15:0] = scan_en ? slice_scan_out/
