# The load of hreadyout set on a port that the netlist does not have
# view: zeballos_cwe_func.sdc
# check: sdc func
# miss: ^MISS 1 names that match nothing: .*hreadyout_spare
s/^\(set_load .*\[get_ports {\)hreadyout}\]$/\1hreadyout_spare}]/
