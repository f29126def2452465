# Revision B's points: the registers whose next state the link disable, IDLE and ID change
u_credit.enabled[0]
u_credit.enabled[1]
u_credit.enabled[2]
u_credit.enabled[3]
u_regs.response_data[0]
u_regs.response_data[1]
u_regs.response_data[29]
u_sched.link_ok[0]
u_sched.link_ok[1]
u_sched.link_ok[2]
u_sched.link_ok[3]
