# ============================================================================
# eqcheck_netlist.tcl : netlist copy without its scan outputs
# ============================================================================

# tclsh tools/eqcheck_netlist.tcl NETLIST TOP PORT OUT
# The port stays as a wire, so whatever drives it is kept but not compared.
lassign $argv netlist top port out

set in [open $netlist r]
set text [read $in]
close $in

set header [string first "module $top" $text]
set header_end [string first ");" $text $header]
if {$header < 0 || $header_end < 0} {
  puts stderr "eqcheck_netlist: no module $top in $netlist"
  exit 1
}

set ports [string range $text $header $header_end]
set kept [regsub -all "\[ \t\n\]*,\[ \t\n\]*$port\\y" $ports "" ports]
set kept [expr {$kept + [regsub -all "\\(\[ \t\n\]*$port\[ \t\n\]*,\[ \t\n\]*" $ports "(" ports]}]
if {$kept != 1} {
  puts stderr "eqcheck_netlist: port $port found $kept times in the header of $top"
  exit 1
}
set text [string replace $text $header $header_end $ports]

set declared [regsub "\\youtput(\[ \t\]*\\\[\[0-9\]+:\[0-9\]+\\\])?\[ \t\]+$port\[ \t\]*;" $text "wire\\1 $port;" text]
if {$declared != 1} {
  puts stderr "eqcheck_netlist: no output declaration of $port in $netlist"
  exit 1
}

set out_file [open $out w]
puts -nonewline $out_file $text
close $out_file
