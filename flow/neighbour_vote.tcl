# Group of each gate by the vote of its neighbours

# Each gate without a group takes the one that most of its neighbours have,
# over at most eight rounds, in the caller's array groups_name of instance
# ids. Neighbours are instance ids, or port:<group> for a port, which votes
# only where ports_vote is set.
proc neighbour_vote {gates neighbours_name groups_name ports_vote} {
    upvar 1 $neighbours_name neighbours $groups_name group
    for {set round 0} {$round < 8} {incr round} {
        set changed 0
        foreach inst $gates {
            set id [$inst getId]
            if {[info exists group($id)]} {
                continue
            }
            array unset votes
            foreach other $neighbours($id) {
                if {[string match port:* $other]} {
                    if {$ports_vote} {
                        incr votes([string range $other 5 end])
                    }
                } elseif {$other != $id && [info exists group($other)]} {
                    incr votes($group($other))
                }
            }
            set best ""
            set most 0
            foreach {name count} [array get votes] {
                if {$count > $most} {
                    set best $name
                    set most $count
                }
            }
            if {$best ne ""} {
                set group($id) $best
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }
}
