# scan twin of a plain flip-flop of the kit, or "" for any other cell
# SDFH and SDFL have only QN, as DFFHQN and DFFLQN have, so the swap keeps every output's polarity
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
        return "SDF${edge}x${size}_ASAP7_75t_${vt}"
    }
    return ""
}

proc is_flip_flop {master_name} {
    regexp {^(DFF|SDF|ASYNC_DFF)} $master_name
}
