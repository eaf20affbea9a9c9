# Scheduled clock offsets, in ps ahead of the core_clk registers' mean
# arrival; the same rows stand in the clock offset table of the documents.
# The SRAMs need 50 ps of hold at every corner and take 218 ps to read, so
# their clocks come early: hold is met without buffer chains on their
# inputs and the read gets the time back.
set ::rss_clock_offsets {
  u_pool_bank*.u_macro 80
  u_node_*.u_macro 80
}
