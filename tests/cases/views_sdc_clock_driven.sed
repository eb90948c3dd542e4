# A driving cell on clk, as the views of release run 6 had
# view: zeballos_cwe_func.sdc
# check: sdc func
# miss: ^MISS no driving cell on the clock ports .*set on 1: clk
$a\
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} [get_ports {clk}]
