# Fault for the scan shift check: the SI pin of chain 12's last flop left open
# tclsh tests/cases/scan_open_chain.tcl CHAIN_REPORT NETLIST_IN NETLIST_OUT

lassign $argv report_file netlist_in netlist_out
set chain 12

# Last flop of the chain, as the layout's report names it
set report [open $report_file]
set flop ""
while {[gets $report line] >= 0} {
    if {[lindex $line 0] eq $chain} {
        set flop [string map {\\ {}} [lindex $line end]]
    }
}
close $report
if {$flop eq ""} {
    error "chain $chain is not in $report_file"
}

set input [open $netlist_in]
set text [read $input]
close $input

# The flow writes the flop's name escaped, with a space behind it.
set start [string first "\\$flop " $text]
if {$start < 0} {
    error "$flop is not in $netlist_in"
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^()]*\)} $instance {.SI()} opened]} {
    error "$flop has no SI connection"
}

set output [open $netlist_out w]
puts -nonewline $output [string replace $text $start $end $opened]
close $output
puts "opened SI of $flop (chain $chain)"
