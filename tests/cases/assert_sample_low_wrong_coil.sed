# file: rtl/cwe_operands.sv
# The low half's AND-OR takes each select bit with the word of its neighbour
# coil (0 with 1, 2 with 3 and so on); sample_bus_selected must fire.
s/sample_vector\[32\*coil+:32\]/sample_vector[32*(coil^1)+:32]/
