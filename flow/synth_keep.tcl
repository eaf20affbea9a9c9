# Sourced by synthesis after the RTL is read (SYNTH_CANONICALIZE_TCL). Every
# register is kept: synthesis then merges no two registers with the same
# next state and keeps each register's RTL name, so that the sign-off rtl
# check can pair every register of the netlist with the RTL's. Without it,
# merged registers (such as the occupancy half of the scheduler's best key,
# which equals its occupancy score) left 981 registers unmatched in that
# check (run full-7fecadb), and 989 differed with the present RTL (a trial on
# the synthesised netlist). Registers whose next state is a constant are
# still removed.
setattr -set keep 1 {t:$dff} {t:$aldff}
# The RTL's own checks hold their state in registers named check_*, which
# only assertions read. They are not kept, so synthesis removes them and
# the logic that only they read (on rss_prefetch alone: 1,257 cells with
# them kept, 274 without).
setattr -unset keep {w:check_*} %ci1 {t:$dff} %i
