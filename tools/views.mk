# HAND-OFF VIEWS
# The timing views are written in laypnr with the sign-off timing's choice of arc at cells
# with conditional arcs (tools/view_timer.tcl). Kept apart from tools.mk, whose content
# decides when synthesis and the layout are redone.
VIEW_TIMER = TIMER_SETTINGS=tools/view_timer.tcl $(LAYOUT)
