# ----------------------------------------------------------------------------
# macro_clock_pins.tcl  take macro clock pins off the clock net
# ----------------------------------------------------------------------------
# PRE_CTS_TCL use. The tree builder puts memories and hardened blocks on a
# tree of their own, balanced against the registers only on average, so
# each level joins their clock pins to its own tree after the build. The
# pins are kept in ::macro_clock_pins as {iterm net}.

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![sta::is_clock $pin]} {
            continue
        }
        lappend ::macro_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "macro_clock_pins: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
if {![llength $::macro_clock_pins]} {
    error "macro_clock_pins: no macro clock pin found"
}
