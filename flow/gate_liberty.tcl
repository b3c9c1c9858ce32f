# OpenSTA passes no edge through an ICG whose clock arc has a 'when' condition and whose enable is held
# high, so in shift mode the divider gates cut clk_line and clk_host from clk_fast (run 17: clk_line
# registers 90 ps from the root at FF, against about 150 in sign-off) and hold looks better than it is.
# The flow's ECO and view sessions read copies of the register libraries without that condition, as
# sign-off times them.
set patched [file join $::env(OBJECTS_DIR) gate_liberty]
file mkdir $patched
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set files {}
  foreach lib $::env($key) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy [file join $patched [file rootname [file tail $lib]]]
      if {[file extension $lib] ne ".gz"} {
        set copy [file join $patched [file tail $lib]]
      }
      exec sh -c {zcat -f "$1" | sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' > "$2"} sh $lib $copy
      if {![catch {exec grep -c {(!ENA \* SE)} $copy}]} {
        error "$copy still has the clock gates' when condition"
      }
      set lib $copy
    }
    lappend files $lib
  }
  set ::env($key) $files
}
