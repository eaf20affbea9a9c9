# Conversion for Icarus, run after the read commands

hierarchy -check -top rss
proc

# A $pmux is written out as a casez and a memory write as an if, and both take
# an unknown select as 0. Plain multiplexers pass the unknown on instead.
pmuxtree
memory_collect
memory_map

# write_verilog has no expression for $bwmux
bwmuxmap

opt_clean
check
stat
