# Clock trunk nets on Metal4 and Metal5 after detailed routing
# The detailed router has no layer range for one net: a net's guides only
# weigh its cost, global routing gives every pin gcell guides on Metal1 to
# Metal3, and the range of set_routing_layers -signal holds for every net.
# So the trunk nets are routed again in a pass of their own with Metal4 to
# Metal5 as the signal range and every other wire marked FIXED, which the
# router leaves in place. A second pass, with the trunk nets FIXED, mends
# what the first left against its fixed neighbours. Each pass must run in an
# openroad process of its own: a second detailed_route in one session keeps
# the router's copy of the design and ignores both the range and the marks.

source $::env(FLOW_DIR)/trunk_rule.tcl

# Wire type of a whole net
# The router takes a net as fixed when the first path of its wire is FIXED,
# so the wire is written again with the new type. Junction ids change on
# re-encoding and are mapped from old to new. The decoder's getRect cannot be
# called from Tcl, so patch rectangles come from the raw opcode stream
# (opcode 14 and three operands), in the same order. The decoder and encoder
# are made once: deleting them from Tcl corrupts the heap in this build.
proc set_wire_type {net wire_type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    encode_wire $wire [wire_operations $wire] $wire_type
}

# A wire as a list of operations, which encode_wire writes again
proc wire_operations {wire} {
    set rects {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    if {![info exists ::wire_decoder]} {
        set ::wire_decoder [odb::dbWireDecoder]
        set ::wire_encoder [odb::dbWireEncoder]
    }
    set decoder $::wire_decoder
    set operations {}
    set rect_index 0
    $decoder begin $wire
    set opcode [$decoder next]
    while {$opcode != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH {
                set layer [$decoder getLayer]
                set rule ""
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                }
                lappend operations [list path $layer $rule]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set junction [$decoder getJunctionValue]
                set rule ""
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                }
                lappend operations [list junction $junction $rule]
            } \
            $::odb::dbWireDecoder_SHORT {
                lappend operations [list short [$decoder getJunctionValue] [$decoder getLayer]]
            } \
            $::odb::dbWireDecoder_VWIRE {
                lappend operations [list vwire [$decoder getJunctionValue] [$decoder getLayer]]
            } \
            $::odb::dbWireDecoder_POINT {
                lappend operations [list point [$decoder getJunctionId] [$decoder getPoint]]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lappend operations [list point [$decoder getJunctionId] [$decoder getPoint_ext]]
            } \
            $::odb::dbWireDecoder_VIA {
                lappend operations [list via [$decoder getJunctionId] [$decoder getVia]]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend operations [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
            } \
            $::odb::dbWireDecoder_RECT {
                lappend operations [list rect [lindex $rects $rect_index]]
                incr rect_index
            } \
            $::odb::dbWireDecoder_ITERM {
                lappend operations [list iterm [$decoder getITerm]]
            } \
            $::odb::dbWireDecoder_BTERM {
                lappend operations [list bterm [$decoder getBTerm]]
            } \
            $::odb::dbWireDecoder_RULE {
                error "net [[$wire getNet] getName]: rule without a path"
            }
        set opcode [$decoder next]
    }
    return $operations
}

proc encode_wire {wire operations wire_type} {
    if {![info exists ::wire_decoder]} {
        set ::wire_decoder [odb::dbWireDecoder]
        set ::wire_encoder [odb::dbWireEncoder]
    }
    set encoder $::wire_encoder
    array set junctions {}
    $encoder begin $wire
    foreach operation $operations {
        switch -- [lindex $operation 0] {
            path {
                lassign $operation - layer rule
                if {$rule eq ""} { $encoder newPath $layer $wire_type } else { $encoder newPath $layer $wire_type $rule }
            }
            junction {
                lassign $operation - junction rule
                if {$rule eq ""} {
                    $encoder newPath $junctions($junction) $wire_type
                } else {
                    $encoder newPath $junctions($junction) $wire_type $rule
                }
            }
            short {
                lassign $operation - junction layer
                $encoder newPathShort $junctions($junction) $layer $wire_type
            }
            vwire {
                lassign $operation - junction layer
                $encoder newPathVirtualWire $junctions($junction) $layer $wire_type
            }
            point {
                lassign $operation - old point
                set junctions($old) [$encoder addPoint {*}$point]
            }
            via {
                lassign $operation - old via
                set junctions($old) [$encoder addVia $via]
            }
            tech_via {
                lassign $operation - old via
                set junctions($old) [$encoder addTechVia $via]
            }
            rect { $encoder addRect {*}[lindex $operation 1] }
            iterm { $encoder addITerm [lindex $operation 1] }
            bterm { $encoder addBTerm [lindex $operation 1] }
        }
    }
    $encoder end
}

proc routed_nets_except {excluded} {
    set skip [dict create]
    foreach net $excluded { dict set skip [$net getName] 1 }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[dict exists $skip [$net getName]]} continue
        lappend nets $net
    }
    return $nets
}

# Every guide of the nets given, held back from a routing pass, and written
# again after it: the router leaves a net without guides unrouted. Returns
# the held guides as {net layer via_layer box congested jumper to_term}.
proc hold_all_guides {nets} {
    set held {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            lappend held [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
    }
    return $held
}

proc restore_all_guides {held} {
    foreach entry $held {
        lassign $entry net layer via_layer box congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
}

# Guides above a layer, held back from a routing pass and written again
# after it. The router also wants each net's guides connected (DRT-0218 on
# 28 nets when they were only taken away), so each held guide leaves a
# stand-in of the same box for the pass, on the top layer or its own if
# lower, without a via upward. A guide counts as above the top layer when
# its layer or the layer that its via reaches lies above it. Returns a list of
# {net layer via_layer box congested jumper to_term stand_in}.
proc hold_guides_above {nets top_layer_name} {
    set tech [ord::get_db_tech]
    set top_layer [$tech findLayer $top_layer_name]
    set top [$top_layer getRoutingLevel]
    set held {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            set via_level [expr {[$guide getViaLayer] eq "NULL" ? 0 : [[$guide getViaLayer] getRoutingLevel]}]
            if {$level <= $top && $via_level <= $top} continue
            set stand_in_layer [expr {$level <= $top ? [$guide getLayer] : $top_layer}]
            set box [$guide getBox]
            set entry [list $net [$guide getLayer] [$guide getViaLayer] $box \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
            lappend entry [odb::dbGuide_create $net $stand_in_layer $stand_in_layer $box 0]
            lappend held $entry
        }
    }
    return $held
}

proc restore_guides {held} {
    foreach entry $held {
        lassign $entry net layer via_layer box congested jumper to_term stand_in
        odb::dbGuide_destroy $stand_in
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
}

# Antenna passes that keep the trunks' wires
# repair_antennas also takes the wires of nets that it gives no diode: on
# trunk-5's routed database the second antenna pass left two trunks
# (clknet_7_98_0_clk_regs and clknet_3_2_0_u_label_table.u_map_gate.u_cell_clone4_gclk)
# without wires, their pins and guides unchanged, right after
# repair_antennas (runs/2026-12-26-trunk-first.rst), and the router then
# left them unrouted. So each trunk's wire is kept as operations before
# repair_antennas, and a trunk that lost its wire with its pins unchanged
# gets it back, FIXED, before the diodes are legalized and the router runs.
# A trunk that took a diode keeps no wire, as in antenna_pass of
# flow/eco_procs.tcl.
proc trunk_pins {net} {
    return [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]
}

# A wire's opcodes and data, and the net's pins
proc wire_signature {net} {
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list none $pins] }
    set codes {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    return [list $codes $pins]
}

proc trunk_antenna_pass {name trunks} {
    global reports
    set kept {}
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire ne "NULL"} { lappend kept [list $net [trunk_pins $net] [wire_operations $wire]] }
    }
    set before [cell_states]
    repair_antennas -iterations 1 -ratio_margin 10
    set written 0
    set diodes 0
    foreach entry $kept {
        lassign $entry net pins operations
        if {[$net getWire] ne "NULL"} continue
        if {[trunk_pins $net] ne $pins} { incr diodes; continue }
        encode_wire [odb::dbWire_create $net] $operations FIXED
        incr written
    }
    puts "$name antenna pass: $written trunk wires written again, $diodes trunks with diodes"
    legalize_changed $before
    puts "$name antenna pass: [llength [changed_cells $before]] cells new or moved"
    detailed_route -output_drc $reports/${name}_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}

# As routed_antenna_passes of flow/eco_procs.tcl, with trunk_antenna_pass
proc trunk_antenna_passes {name resume_hint trunks} {
    global reports antenna_passes
    check_antennas -report_file $reports/${name}_routed_antennas.txt
    set routed_antennas [ant::antenna_violation_count]
    puts "$name routed: antenna nets $routed_antennas"
    for {set pass 1} {$routed_antennas > 0 && $pass <= $antenna_passes} {incr pass} {
        set pass_name [expr {$pass == 1 ? $name : "${name}_$pass"}]
        if {[catch {trunk_antenna_pass $pass_name $trunks} message]} {
            puts "$pass_name antenna pass stopped: $message"
            puts $resume_hint
            exit 1
        }
        check_antennas -report_file $reports/${pass_name}_antenna_check.txt
        set routed_antennas [ant::antenna_violation_count]
        puts "$pass_name antenna pass $pass: antenna nets $routed_antennas"
    }
    return $routed_antennas
}
