# registers whose next state the revision's RTL change touches
u_control.status_events    # a clear takes effect at one clk edge
u_control.clear_applied    # new: marks the edge at which a clear was applied
u_csr.csr_rdata[0]         # ID bit 0 is the revision
