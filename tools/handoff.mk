# HAND-OFF VIEW CHECKS
# OpenSTA reads the timing views and constraints as the chip's timer will.
VIEW_TIMER := sta

view_timer = $(VIEW_TIMER) -no_splash -exit $(1)
