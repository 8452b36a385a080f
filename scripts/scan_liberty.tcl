# The kit's clock gates hold their falling GCLK arc under the condition
# (ENA) + (!ENA * SE). With scan_en at 1 the timer then stops the clock at
# every gate, and the registers behind the gates lose their clock arrival in
# scan mode. The SEQ libraries are read without that condition, as sign-off
# reads them.
rename cell_libs kit_cell_libs
proc cell_libs {corner} {
  set libs {}
  foreach lib [kit_cell_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set condition {(timing_type : combinational_fall;\n[ \t]*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {![regsub -all $condition $text {\1} text]} {
        fail "no clock gate condition in $lib"
      }
      file mkdir $::build/liberty
      set lib $::build/liberty/[file tail $lib]
      set channel [open $lib.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $lib.[pid] $lib
    }
    lappend libs $lib
  }
  return $libs
}
