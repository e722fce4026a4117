# The STATUS clear is applied after the set terms, so a clearing write drops a set in the same cycle.
s/assign status_next = (status_q & ~status_clear) | status_set;/assign status_next = (status_q | status_set) \& ~status_clear;/
