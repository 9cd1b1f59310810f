# Entry state that the tracker's invalidation hit loads
u_tracker.parked[*]
u_tracker.ready[*]
u_tracker.retry[*]
u_tracker.inflight[*]
u_tracker.fetch_state[*]
u_tracker.refetch[*]
