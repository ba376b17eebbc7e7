# ==============================================================================
#  port_buffers.tcl    every switching input port drives a buffer alone
# ==============================================================================
# buffer_ports gives each input port a buffer before repair, but timing repair
# may then rebuffer a port's net and hang a gate on the port itself: in run M2
# it put the req_ready port gate on rst_n, which sign-off's electrical check
# fails. After each repair, an input port whose net reaches anything other
# than buffers and inverters gets a new buffer right after the port, which
# then drives all of the net's loads. Clock ports, ports held constant by case
# analysis (as buffer_ports leaves them) and ports without loads are left
# alone. The caller legalizes the new cells.

set port_buffer_cell BUFx2_ASAP7_75t_R

proc port_logic_loads {net} {
    set logic {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [sta::db_inst_to_sta $inst]
        set lib_cell [$cell liberty_cell]
        if {$lib_cell eq "NULL" || !([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
            lappend logic "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $logic
}

proc buffer_port_logic {} {
    set clock_ports {}
    foreach clock [sta::all_clocks] {
        foreach source [$clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [sta::get_port_pin [get_ports [$bterm getName]]]
        if {[sta::pin_case_logic_value $pin] ne "X"} {
            continue
        }
        set logic [port_logic_loads $net]
        if {[llength $logic] == 0} {
            continue
        }
        set buffer [insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] \
            -buffer_name port_buffer -net_name port_net]
        puts "port_buffers: [$bterm getName] reached [join $logic {, }]; buffered by [get_full_name $buffer]"
        incr added
    }
    puts "port_buffers: $added input ports buffered again"
    return $added
}
