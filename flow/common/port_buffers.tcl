# ----------------------------------------------------------------------------
# port_buffers.tcl  a buffer of its own for every output port
# ----------------------------------------------------------------------------
# Scan stitching joins each chain's last flop to its scan_out port after the
# placer buffered the ports, so a port net can also feed logic, or hang on a
# flop's output directly. Every output port gets a buffer that drives the
# port alone, unless its net already holds just a buffer and the port. The
# port keeps its net, whose name the netlist gives the port, and the logic
# moves to a new one; moving the port instead leaves a net named like the
# port inside, which the written netlist joins to the port. Each buffer
# starts at the net's driver, since the rows may lie far from the pin.

set block       [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_count  0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net    [$bterm getNet]
    set iterms [$net getITerms]
    set driver ""
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "port_buffers: [$bterm getName] has no driving cell"
    }
    if {[llength $iterms] == 1 && [string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set buffer    [odb::dbInst_create $block $port_master port_buffer_$port_count]
    set logic_net [odb::dbNet_create $block port_logic_$port_count]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm connect $logic_net
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $logic_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    puts "port_buffers: [$bterm getName] gets [$buffer getName]"
    incr port_count
}
puts "port_buffers: $port_count output ports buffered"
