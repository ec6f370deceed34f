# REGISTER ARRAYS
# Map every register array to flip-flops before synthesis proper. Left as
# memories, memory_share and opt_mem_widen fold their words together (the
# energy ring becomes two 512-bit words), so the flops lose the word index
# that pairs them with the RTL's registers.
memory_collect
memory_map
