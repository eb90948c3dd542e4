# Two sample bits of coil 0 change places in the LEF abstract
# view: zeballos_cwe.lef
# check: lef
# miss: ^MISS south pins in the combiner's order
s/smp_data\[0\]/smp_data[swap]/g
s/smp_data\[1\]/smp_data[0]/g
s/smp_data\[swap\]/smp_data[1]/g
