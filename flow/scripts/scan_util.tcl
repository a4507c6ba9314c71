# Scan procedures shared by flop replacement and stitching

# Plain flops and their scan twins (SCD scan data, SCE scan enable)
set ::scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Clock controllers, whose own registers stay off the chains, and the domain that each one clocks
set ::scan_controllers {u_occ_mod clk_mod u_occ_h hclk}

# Return the iterm that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return the domain of a register: the domain of the clock controller that its
# clock traces back to through gates and buffers, "port:NAME" for a register
# on a raw clock port, or an empty string
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port:[$bterm getName]"
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        foreach {controller domain} $::scan_controllers {
            if {[string match "$controller/*" [$source getName]]} {
                return $domain
            }
        }
        set master [[$source getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set iterm [$source findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Return 1 for an instance inside a clock controller
proc in_controller {inst} {
    foreach {controller domain} $::scan_controllers {
        if {[string match "$controller/*" [$inst getName]]} {
            return 1
        }
    }
    return 0
}
