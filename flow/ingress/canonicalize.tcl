# TWO-WORD ARRAYS
# Each unpacked array becomes one register a word here, before coarse synthesis. Left to
# the memory pass, a two-word array written alike in both words is widened into one
# register twice as wide (s_data[0][256+k] for s_data[1][k]), and the rtl check then finds
# no partner for any of its bits.
yosys proc
yosys memory_collect
yosys memory_map
