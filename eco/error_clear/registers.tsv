cell	register
seen_0	u_sched.err_clear_seen[0]$_DFF_P_
seen_1	u_sched.err_clear_seen[1]$_DFF_P_
seen_2	u_sched.err_clear_seen[2]$_DFF_P_
