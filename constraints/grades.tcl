# Each grade's numbers, stated once: the clock periods, and for each port group the share of the
# cycle that the block across the interface takes (ps). Both modes' constraints read them.
#   1067: LPDDR5X-8533, fabric clock 1.067 GHz at 1:8
#   9600: LPDDR5X-9600, fabric clock 1.2 GHz at 1:8, each port keeping the share of its cycle
#         that the 1067 grade gives the other side
# The grade comes from GRADE (the flow's environment, or a sign-off mode's vars), 1067 if unset.
set grades {
    1067 {clk 937 ctrl_clk 1874 rd 420 rid 330 out 375 csr 940}
    9600 {clk 833 ctrl_clk 1666 rd 374 rid 294 out 334 csr 836}
}
set grade 1067
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
}
if {![dict exists $grades $grade]} {
    error "grades.tcl: no grade '$grade'; the grades are [dict keys $grades]"
}
set numbers [dict get $grades $grade]
set period [dict get $numbers clk]
