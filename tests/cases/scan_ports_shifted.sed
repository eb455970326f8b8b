# Drive scan_out[15:1] from the partitions' 16 scan outputs, which drops one and leaves scan_out[0] undriven
s/assign scan_out\[15:0\] = test_mode ? slice_scan_out/assign scan_out[15:1] = test_mode ? slice_scan_out/
