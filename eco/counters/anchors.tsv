# New registers that stand beside a start register: the stream wait counts take their events
# from the stream inputs, whose budgets (909 - 320 - 30 and 909 - 450 - 30 ps) leave no time for
# a wire across the die, so they sit at the stream ready registers. Their values reach the read
# data register over a whole core clock cycle.
# new cells	start register
u_counters.dbk_wait*	u_writer.dbk_ready*
u_counters.src_wait*	u_writer.src_ready*
