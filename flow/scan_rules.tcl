# Scan twin of a register, or an empty string for one that stays unscanned.
# The first stage of a synchroniser stays a plain flop so that no shift path
# ends on it; reset synchronisers use the asynchronous flop, which has no twin.
proc scan_twin_name {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive library]} {
    return ""
  }
  if {[string match *sync_stage1* [$inst getName]]} {
    return ""
  }
  return SDF${edge}x${drive}_$library
}
