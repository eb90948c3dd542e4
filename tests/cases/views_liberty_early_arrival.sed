# Clock to wgt_data[0] in the slow early model about 0.3 ns later than the block's
# view: zeballos_cwe_slow_early.lib
# check: liberty slow
# miss: wgt_data\[0\] +early arrival .*MISS$
/pin("wgt_data\[0\]")/,/^    }$/{
  /cell_rise\|cell_fall/,/values/s/values("[^"]*")/values("4.4,4.5,4.6,4.7,4.9,5.2,5.7")/
}
