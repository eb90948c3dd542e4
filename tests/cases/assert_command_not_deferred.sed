# file: rtl/cwe_sequencer.sv
# A command in the two cycles after a failed pivot is taken at once instead
# of in the third, while the last beats are still on their way to the tile
# banks; prescan_banks_off must fire in the failed pivot stream run.
/assign command_take/s/ stream_settle == '0 &&//
