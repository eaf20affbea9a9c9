# Worst setup and hold slack per clock group after each ECO step, from the
# ECO logs: each "ECO ..., corner:" heading and its two slack tables
# (report_checks -format slack_only, setup first, then hold)
/^ECO .*corner:$/ {print ""; print; on = 1; tables = 0; next}
on && /^\[WARNING STA-1010\]/ {next}
on && /^Group/ {tables++; print (tables == 1 ? "setup" : "hold"); next}
on && /^-+$/ {next}
on && /^[a-z_ ]+[a-z_] +-?[0-9.]+$/ {printf "  %s\n", $0; next}
on && /^$/ {if (tables >= 2) on = 0; next}
on {print "eco_slack: unparsed line: " $0 > "/dev/stderr"; bad = 1; on = 0}
END {exit bad}
