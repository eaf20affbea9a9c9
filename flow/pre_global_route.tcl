# The stock repair helper passes no iteration cap, so setup repair after
# global route gets the cap that it has after the tree
if {[info commands rss_stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper rss_stock_repair_timing_helper
}
proc repair_timing_helper {args} {
  rss_stock_repair_timing_helper {*}$args -max_iterations $::env(RSS_SETUP_REPAIR_ITERATIONS)
}
