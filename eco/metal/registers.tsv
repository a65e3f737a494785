cell	register
copied	u_sched.sb_copied$_DFFE_PP_
