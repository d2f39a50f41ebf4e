# Each synchronizer's second stage beside its first, ahead of detailed placement. Global placement had put the two
# stages of u_core_regs.u_req_sync about 40 um apart, which left the first stage 85.5 ps of wire at SS and cut its
# resolution time at 666 ps to 407.6 ps (release 1.2: 562.0 ps at 714 ps). The second stage moves to the first
# one's row, just east of it; legalization then finds it the nearest free site.
global block
set block [ord::get_db_block]
set pairs 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    # two-flop synchronizers: stage1 -> q; reset synchronizers: stage1 -> stage2
    if {[regexp {^(.*\.u_[a-z_]*sync)\.stage1(\\?\[\d+\\?\])?\$(.*)$} $name -> prefix index suffix]} {
        set second "$prefix.q$index\$$suffix"
    } elseif {[regexp {^(u_[a-z_]*_reset)\.stage1\$(_DFF_PN0_)$} $name -> prefix suffix]} {
        set second "$prefix.stage2\$$suffix"
    } else {
        continue
    }
    set other [$block findInst $second]
    if {$other eq "NULL"} {
        utl::error FLW 721 "synchronizer $name has no second stage $second"
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    $other setLocation [expr {$x + $width}] $y
    $other setOrient [$inst getOrient]
    puts "sync pair: $second beside $name"
    incr pairs
}
# u_req_sync, u_ack_sync, u_core_active_sync, six u_event_sync bits and the two reset synchronizers
if {$pairs != 11} {
    utl::error FLW 722 "found $pairs synchronizer pairs, expected 11"
}
