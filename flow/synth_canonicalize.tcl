# Small arrays to flops

# Map the arrays that Yosys infers as memories to flops word by word, before
# synthesis widens them, so that each flop keeps the name of its RTL element.
# memory_dff is left out on purpose: it moves the register behind a read into
# the read port, and that flop then loses its name.
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
