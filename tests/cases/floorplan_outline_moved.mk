# A die 4.8 um wider than the outline fixed at RTL freeze
export CWE_DIE_AREA = 0 0 3602.40 1799.28
