# file: rtl/cwe_tile_store.sv
# Tile bank 4 enabled on every cycle, PRESCAN included; prescan_banks_off must fire.
s/bank_enable\[bank\] = bank_write\[bank\] || (read_enable \&\& read_buffer == bank\[2\]);/bank_enable[bank] = bank_write[bank] || (read_enable \&\& read_buffer == bank[2]) || bank == 4;/
