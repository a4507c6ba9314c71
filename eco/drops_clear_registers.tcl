# DROPS clear: registers that the ECO patches

# Registers whose next state the RTL patch changes, * for any index. A STATUS
# write is no longer an ERROR (hreadyout, hresp, error_wait), ID bits 1:0
# change, and the count takes the clear.
set eco_changed_registers {
    u_regs/hreadyout
    u_regs/hresp
    u_regs/error_wait
    u_regs/hrdata[0]
    u_regs/hrdata[1]
    u_fifo/drops[*]
}

# Equal registers that synthesis merged under another name: the patched
# synthesis keeps read_index[0] where the original kept write_index[0]
set eco_renamed_registers {
    u_regs/read_index[0] u_regs/write_index[0]
}
