# Clock to hrdata[0] in the slow model about 0.6 ns later than the block's
# view: zeballos_cwe_slow.lib
# check: liberty slow
# miss: hrdata\[0\] +late arrival .*MISS$
/pin("hrdata\[0\]")/,/^    }$/{
  /cell_rise\|cell_fall/,/values/s/values("[^"]*")/values("1.9,2.0,2.1,2.2,2.4,2.7,3.2")/
}
