# STATUS bit 3, writeback pending: the read value register's bit 3 takes the tracker's open entries
set eco_registers {u_regs.u_rdata.q[3]}
