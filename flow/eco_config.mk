# ENGINEERING CHANGE
# Settings of the change made on the routed database of release 1.0. The
# repair of the new logic aims 10 ps past the clock for setup and 2 ps for
# hold, as room for the detailed route and for extraction. Ports that the
# release left unread get the input buffer that the flow gives every other
# port.
export ECO_SETUP_MARGIN = 60
export ECO_HOLD_MARGIN  = 2
export ECO_PORT_BUFFER  = BUFx2_ASAP7_75t_L
