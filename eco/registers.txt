# Released registers whose next state the change alters. New registers and
# clock gates are found by name and need no entry.
u_reduce.upd_pass$*
u_host.u_regs.read_data[[]0[]]$*
u_host.u_regs.read_data[[]1[]]$*
u_host.u_regs.read_data[[]2[]]$*
u_host.u_regs.read_data[[]3[]]$*
u_host.u_regs.read_data[[]4[]]$*
u_host.u_regs.read_data[[]5[]]$*
u_host.u_regs.read_data[[]6[]]$*
u_host.u_regs.read_data[[]7[]]$*
u_host.u_regs.read_data[[]8[]]$*
