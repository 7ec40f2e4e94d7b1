# DETAILED ROUTE WITH DRT-1231 RETRIES
# The router stops with DRT-1231 when a pin on a net that kept its wires has
# no access point left. It did so on register D pins of route2_d20, both in
# the repair's reroute and when its routed database was routed again as it
# stood. The nets on the named pins then lose their wires and keep their
# guides, and the route starts again, at most three times. The pins are read
# from a copy of the router's log, because the Tcl error carries only the
# message ID. Returns the nets whose wires were destroyed.

# The net on a pin as the router names it: instance/terminal, or PIN/port.
proc pin_net {block pin} {
  set slash [string last / $pin]
  set owner [string range $pin 0 [expr {$slash - 1}]]
  set terminal [string range $pin [expr {$slash + 1}] end]
  if {$owner eq "PIN"} {
    set bterm [$block findBTerm $terminal]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $terminal]] eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc route_with_retries {block arguments} {
  set cleared_nets {}
  set retries 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set options $::errorCode
    set trace $::errorInfo
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $cleared_nets
    }
    set pins {}
    foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log] {
      lappend pins $pin
    }
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error $message $trace $options
    }
    set pins [lsort -unique $pins]
    if {$retries == 3} {
      error "DRT-1231 after 3 retries, on [join $pins {, }]"
    }
    incr retries
    set cleared 0
    foreach pin $pins {
      set net [pin_net $block $pin]
      if {$net eq "NULL"} {
        error "DRT-1231 names $pin, which has no net in the block"
      }
      if {[llength [$net getGuides]] == 0} {
        error "DRT-1231 names $pin, whose net [$net getName] has no global route guide"
      }
      if {[$net getWire] eq "NULL"} {
        puts "DRT-1231 retry $retries: $pin, net [$net getName] has no wires left"
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
      lappend cleared_nets $net
      puts "DRT-1231 retry $retries: $pin, net [$net getName] is routed again"
    }
    if {$cleared == 0} {
      error "DRT-1231 again on [join $pins {, }], whose nets have no wires left"
    }
  }
}
