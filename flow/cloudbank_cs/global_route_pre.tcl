# SETUP MARGIN AT GLOBAL ROUTE
# The AHB-Lite read paths into u_regs/access_rdata lose up to 12 ps from
# the global-route estimate once routed and extracted (longer data wires,
# and less common clock path credit on a trunk that routes faster than
# estimated), so global route's repair keeps that much more setup slack.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
