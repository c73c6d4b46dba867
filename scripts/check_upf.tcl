# ----------------------------------------------------------------------------
# check_upf.tcl  Read the power intent on the top netlist
# ----------------------------------------------------------------------------
# OpenROAD's read_upf has no supply commands, so prach_top_supply.upf is
# read through upf_read.tcl: each command's options and every name that it
# uses are checked against the netlist and against the domains that OpenROAD
# holds.

set platform $::env(FLOW_HOME)/platforms/asap7
set report   [open $::env(UPF_REPORT) w]
set failures 0
set checks   0

proc note {text} {
    puts $::report $text
    puts $text
}

# The condition is evaluated in the caller's scope.
proc check {condition text} {
    incr ::checks
    set condition [uplevel 1 [list expr $condition]]
    if {!$condition} {
        incr ::failures
        note "FAIL  $text"
    }
    return $condition
}

proc finish {} {
    note [format "%-6s %d checks, %d failed" \
        [expr {$::failures == 0 ? "PASS" : "FAIL"}] $::checks $::failures]
    close $::report
    exit [expr {$::failures == 0 ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Liberty gives the clamp cells' functions, in every threshold voltage that
# the UPF lists.
foreach group {SIMPLE INVBUF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}

if {[info exists ::env(UPF_ODB)] && $::env(UPF_ODB) ne ""} {
    read_db $::env(UPF_ODB)
    note "netlist  $::env(UPF_ODB)"
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }

    # The mapped RTL sees prach_corr as a black box: a LEF of its ports (and
    # of the VDD and VSS pins that the hardened partition has) stands in for
    # the abstract.
    set ports {}
    set source [open $::env(UPF_PORTS)]
    set inside 0
    while {[gets $source line] >= 0} {
        if {[regexp {^module prach_corr\(} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^endmodule} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line \
                                  -> direction range msb lsb name]} {
            if {$range eq ""} {
                lappend ports $name $direction
            } else {
                for {set bit $lsb} {$bit <= $msb} {incr bit} {
                    lappend ports "$name\[$bit\]" $direction
                }
            }
        }
    }
    close $source
    check {[llength $ports] > 0} "no port of prach_corr in $::env(UPF_PORTS)"

    set lef_path [file rootname $::env(UPF_REPORT)]_prach_corr.lef
    set lef [open $lef_path w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    puts $lef "MACRO prach_corr\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 100 BY 100 ;"
    set y 0.0
    foreach {name direction} [concat $ports {VDD power VSS ground}] {
        switch $direction {
            input   { set lef_direction INPUT ; set use SIGNAL }
            output  { set lef_direction OUTPUT; set use SIGNAL }
            power   { set lef_direction INOUT ; set use POWER }
            ground  { set lef_direction INOUT ; set use GROUND }
        }
        puts $lef "  PIN $name\n    DIRECTION $lef_direction ;\n    USE $use ;"
        puts $lef "    PORT\n      LAYER M4 ;\n        RECT 0 $y 0.05 [expr {$y + 0.02}] ;\n    END\n  END $name"
        set y [expr {$y + 0.05}]
    }
    puts $lef "END prach_corr\nEND LIBRARY"
    close $lef

    read_lef $lef_path
    read_verilog $::env(UPF_NETLIST)
    link_design prach_top
    note "netlist  $::env(UPF_NETLIST) (RTL mapped by Yosys)"
}

set block [ord::get_db_block]

# Hierarchical UPF names against the flat netlist: "u_clamp0/g_bit[3]/u_gate"
# is the instance "u_clamp0.g_bit\[3\].u_gate".
proc flat_name {name} {
    return [string map {/ . [ \\[ ] \\]} $name]
}

proc find_instance {name} {
    return [$::block findInst [flat_name $name]]
}

# Pin "u_corr0/prof_data[3]" of a leaf instance
proc find_pin {name} {
    set split [string last / $name]
    set inst [find_instance [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "prach_corr"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort $partitions]
check {[llength $partitions] == 8} "prach_corr instances: [llength $partitions], expected 8"

# ----------------------------------------------------------------------------
# Domains and strategies (OpenROAD read_upf)
# ----------------------------------------------------------------------------
# read_upf only warns when a command names something that does not exist, so
# every message that it gives counts as a failure.
utl::redirectStringBegin
set read_failed [catch {read_upf -file $::env(UPF_FILE)} message]
set messages [utl::redirectStringEnd]
if {$read_failed} {
    check 0 "read_upf $::env(UPF_FILE): $message"
    finish
}
foreach line [split $messages \n] {
    check {![regexp {(WARNING|ERROR) UPF} $line]} "read_upf: $line"
}
note "read_upf $::env(UPF_FILE)"

set domains {}
foreach domain [$block getPowerDomains] {
    dict set domains [$domain getName] $domain
}
check {[lsort [dict keys $domains]] eq {PD_PRACH PD_TOP}} \
    "power domains [dict keys $domains], expected PD_TOP and PD_PRACH"

if {[dict exists $domains PD_TOP]} {
    check {[[dict get $domains PD_TOP] getElements] eq "."} \
        "PD_TOP elements [[dict get $domains PD_TOP] getElements], expected the top scope"
}
if {[dict exists $domains PD_PRACH]} {
    set elements [lsort [[dict get $domains PD_PRACH] getElements]]
    check {$elements eq $partitions} \
        "PD_PRACH elements {$elements} differ from the prach_corr instances {$partitions}"
    foreach element $elements {
        check {[find_instance $element] ne "NULL"} "PD_PRACH element $element is no instance"
    }
    foreach name [dict keys $domains] {
        set voltages($name) [[dict get $domains $name] getVoltage]
    }
    check {$voltages(PD_TOP) == $voltages(PD_PRACH) && $voltages(PD_TOP) > 0} \
        "domain voltages PD_TOP $voltages(PD_TOP), PD_PRACH $voltages(PD_PRACH): one voltage expected"
}

# Level shifting: a rule with -no_shift on the switched domain
set no_shift 0
foreach shifter [$block getLevelShifters] {
    if {[[$shifter getDomain] getName] eq "PD_PRACH" && [$shifter isNoShift]} {
        set no_shift 1
    }
}
check $no_shift "no -no_shift level-shifter rule on PD_PRACH"

# Isolation strategy
set isolation [$block findIsolation ISO_PRACH]
if {![check {$isolation ne "NULL"} "no isolation strategy ISO_PRACH"]} {
    finish
}
check {[[$isolation getPowerDomain] getName] eq "PD_PRACH"} "ISO_PRACH is not on PD_PRACH"
check {[$isolation getAppliesTo] eq "outputs"} "ISO_PRACH applies to [$isolation getAppliesTo]"
check {[$isolation getClampValue] eq "0"} "ISO_PRACH clamp value [$isolation getClampValue]"
check {[$isolation getLocation] eq "parent"} "ISO_PRACH location [$isolation getLocation]"
check {[$isolation getIsolationSense] eq "low"} "ISO_PRACH sense [$isolation getIsolationSense]"

set signal_name [$isolation getIsolationSignal]
set signal_net  [$block findNet [flat_name $signal_name]]
check {$signal_net ne "NULL"} "isolation signal $signal_name is no net of the netlist"

# The clamp cell must force 0 while its enable is low: a two-input AND.
set clamp_masters {}
foreach master [$isolation getIsolationCells] {
    set name [$master getName]
    lappend clamp_masters $name
    set function ""
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$name]] {
        if {[get_property $pin direction] eq "output"} {
            set function [$pin function]
        }
    }
    check {[regexp {^\(?A ?\* ?B\)?$} $function]} "isolation cell $name has function '$function', not A*B"
}
check {[llength $clamp_masters] > 0} "ISO_PRACH names no isolation cell"

# ----------------------------------------------------------------------------
# Clamps in the netlist
# ----------------------------------------------------------------------------
# Each connected partition output must drive exactly one load: an isolation
# cell whose other input is the isolation signal.
set clamped {}
foreach partition $partitions {
    foreach iterm [[$block findInst $partition] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set port [[$iterm getMTerm] getName]
        set net  [$iterm getNet]
        if {$net eq "NULL"} {
            dict set clamped $partition/$port open
            continue
        }
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                lappend loads $other
            }
        }
        set ok [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0}]
        if {$ok} {
            set gate [[lindex $loads 0] getInst]
            set ok [expr {[[$gate getMaster] getName] in $clamp_masters}]
        }
        if {$ok} {
            set enable_ok 0
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && $input ne [lindex $loads 0] && [$input getNet] eq $signal_net} {
                    set enable_ok 1
                }
            }
            set ok $enable_ok
        }
        if {[check $ok "output $partition/$port does not reach PD_TOP through one clamp on $signal_name"]} {
            dict set clamped $partition/$port [$gate getName]
        }
    }
}
set clamp_count 0
dict for {pin gate} $clamped {
    if {$gate ne "open"} {
        incr clamp_count
    }
}
note "clamps   $clamp_count partition outputs, each through one isolation cell on $signal_name"

# ----------------------------------------------------------------------------
# Supply network and power states
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] upf_read.tcl]
if {[catch {upf::read_supply $::env(UPF_SUPPLY_FILE) $::env(UPF_FILE) $block {power ground nwell pwell}} supply]} {
    check 0 $supply
    finish
}
note "read     $::env(UPF_SUPPLY_FILE)"

set supply_ports     [dict get $supply ports]
set net_ports        [dict get $supply connections]
set supply_sets      [dict get $supply sets]
set domain_supply    [dict get $supply domains]
set power_states     [dict get $supply states]
set isolation_supply [dict get $supply isolation_supply]
set clamp_pairs      [dict get $supply clamps]
set not_isolated     [dict get $supply not_isolated]

# Supply ports and partition pins in the netlist
foreach name $supply_ports {
    check {[$block findBTerm $name] ne "NULL" || [$block findNet $name] eq "NULL"} \
        "supply port $name collides with a signal"
}
dict for {net ports} $net_ports {
    foreach port $ports {
        if {[string first / $port] < 0} {
            continue
        }
        set pin [find_pin $port]
        check {$pin ne "NULL"} "connect_supply_net: no pin $port in the netlist"
        if {$pin ne "NULL"} {
            set type [[$pin getMTerm] getSigType]
            check {$type in {POWER GROUND}} "connect_supply_net: $port is a $type pin"
        }
    }
}

# Ports, nets and sets
foreach name {VDD VDD_PRACH VSS} {
    check {$name in $supply_ports} "no supply port $name"
    check {[dict exists $net_ports $name] && $name in [dict get $net_ports $name]} \
        "supply net $name does not reach port $name"
}
foreach partition $partitions {
    check {[dict exists $net_ports VDD_PRACH] && "$partition/VDD" in [dict get $net_ports VDD_PRACH]} \
        "$partition/VDD is not on VDD_PRACH"
    check {[dict exists $net_ports VSS] && "$partition/VSS" in [dict get $net_ports VSS]} \
        "$partition/VSS is not on VSS"
}

proc domain_set {domain handle} {
    if {[dict exists $::domain_supply $domain $handle]} {
        return [dict get $::domain_supply $domain $handle]
    }
    return ""
}

set top_set    [domain_set PD_TOP primary]
set prach_set  [domain_set PD_PRACH primary]
if {[check {$top_set ne "" && $prach_set ne ""} "a domain has no primary supply set"]} {
    check {[dict get $supply_sets $top_set power] eq "VDD"} "PD_TOP primary power is not VDD"
    check {[dict get $supply_sets $prach_set power] eq "VDD_PRACH"} "PD_PRACH primary power is not VDD_PRACH"
    check {[dict get $supply_sets $top_set ground] eq "VSS" && [dict get $supply_sets $prach_set ground] eq "VSS"} \
        "the domains do not share ground VSS"
    check {[domain_set PD_PRACH default_isolation] eq $top_set} \
        "PD_PRACH default isolation supply is not the always-on set $top_set"
    check {$isolation_supply eq $top_set} "ISO_PRACH isolation supply '$isolation_supply' is not $top_set"
}

# Named clamps: each pair must match a clamp found in the netlist, and
# together they must cover every connected partition output.
set named {}
foreach pair $clamp_pairs {
    lassign $pair gate port
    set gate_inst [find_instance $gate]
    set port_flat "[flat_name [file dirname $port]]/[file tail $port]"
    if {[check {$gate_inst ne "NULL"} "clamp $gate is no instance"]} {
        check {[dict exists $clamped $port_flat] && [dict get $clamped $port_flat] eq [$gate_inst getName]} \
            "clamp $gate does not isolate $port"
    }
    dict set named $port_flat 1
}
dict for {pin gate} $clamped {
    if {$gate ne "open"} {
        check {[dict exists $named $pin]} "partition output $pin is clamped but not named in -instance"
    }
}
foreach element $not_isolated {
    set split [string last / $element]
    set partition [string range $element 0 [expr {$split - 1}]]
    set bus [string range $element [expr {$split + 1}] end]
    check {$partition in $partitions} "no_isolation element $element is on no partition"
    dict for {pin gate} $clamped {
        if {[string match "$partition/$bus\\\[*" $pin] || $pin eq "$partition/$bus"} {
            check {$gate eq "open"} "$pin is listed without isolation but reaches PD_TOP"
        }
    }
}
dict for {pin gate} $clamped {
    if {$gate eq "open"} {
        set listed 0
        foreach element $not_isolated {
            set split [string last / $element]
            set bus "[string range $element 0 [expr {$split - 1}]]/[string range $element [expr {$split + 1}] end]"
            if {$pin eq $bus || [string match "$bus\\\[*" $pin]} {
                set listed 1
            }
        }
        check $listed "partition output $pin is open and not listed under -no_isolation"
    }
}

# Power states: the switched rail has ON and OFF, and OFF holds the clamps.
foreach object [list $top_set $prach_set PD_PRACH] {
    check {[dict exists $power_states $object ON]} "no power state ON of $object"
}
check {[dict exists $power_states $prach_set OFF] && [dict exists $power_states PD_PRACH OFF]} \
    "no OFF state of $prach_set and PD_PRACH"
if {[dict exists $power_states PD_PRACH OFF]} {
    set expression [dict get [dict get $power_states PD_PRACH OFF] -logic_expr]
    check {[regexp "\\m$signal_name\\s*==\\s*0" $expression]} \
        "PD_PRACH OFF does not require $signal_name == 0: $expression"
}
upf::check_state_references $power_states $signal_name

finish
