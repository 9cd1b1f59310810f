# The new register, whose readers rest on it and go uncompared
u_bank2.tc_double_q
