# registers whose next state the change alters
# STATUS bit 3 takes the tracker's open entries
u_regs.u_rdata.q[3]
