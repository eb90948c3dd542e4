# The output budget of smp_ready left out of the func SDC
# view: zeballos_cwe_func.sdc
# check: sdc func
# miss: ^MISS 1 unconstrained endpoints: smp_ready
/^set_output_delay .*\[get_ports {smp_ready}\]$/d
