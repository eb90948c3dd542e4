# file: rtl/cwe_tile_store.sv
# Tile bank 3 takes a copy of its wrapper with A_REN tied high, so each of
# its writes is a write-through (mutant 24 of the sign-off draw, '~write'
# stuck at 1 at that bank's A_REN); the read hold check must fire on
# tile_bank_3 alone.
s/^\( *\)cwe_sram_256x64 tile_bank_3 (/\1cwe_sram_256x64_write_through tile_bank_3 (/
$a\
\
module cwe_sram_256x64_write_through (\
    input  logic        clock,\
    input  logic        enable,\
    input  logic        write,\
    input  logic [7:0]  address,\
    input  logic [63:0] write_data,\
    output logic [63:0] read_data,\
    input  logic        bist_enable,\
    input  logic        bist_enable_memory,\
    input  logic        bist_write,\
    input  logic        bist_read,\
    input  logic [7:0]  bist_address,\
    input  logic [63:0] bist_write_data\
);\
\
    RM_IHPSG13_1P_256x64_c2_bm_bist memory (\
        .A_CLK      (clock),\
        .A_MEN      (enable),\
        .A_WEN      (write),\
        .A_REN      (1'b1),\
        .A_ADDR     (address),\
        .A_DIN      (write_data),\
        .A_DLY      (1'b1),\
        .A_DOUT     (read_data),\
        .A_BM       ({64{1'b1}}),\
        .A_BIST_CLK (clock),\
        .A_BIST_EN  (bist_enable),\
        .A_BIST_MEN (bist_enable_memory),\
        .A_BIST_WEN (bist_write),\
        .A_BIST_REN (bist_read),\
        .A_BIST_ADDR(bist_address),\
        .A_BIST_DIN (bist_write_data),\
        .A_BIST_BM  ({64{1'b1}})\
    );\
\
endmodule
