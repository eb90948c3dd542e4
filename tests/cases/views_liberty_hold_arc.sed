# Hold arc of smp_data[0] in the slow early model about 1.4 ns short
# view: zeballos_cwe_slow_early.lib
# check: liberty slow
# miss: smp_data\[0\] +hold slack .*MISS$
/pin("smp_data\[0\]")/,/^    }$/{
  /timing_type : hold_rising/,/^      }$/s/values("[^"]*")/values("1.0,1.0,1.0,1.0,1.0")/
}
