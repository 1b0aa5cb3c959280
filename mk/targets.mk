# Targets of release 1.2 that the project's own checks judge, set before its
# first layout run. The sign-off's own figures have their goals in the
# configurations (the top's power_mw at most 275 mW).

# idle power of the standard cells, all levels, against release 1.1's by the
# same script on the same idle run
IDLE_POWER_MAX_RATIO   := 0.5
# cells that the top's routed ECO stage adds or resizes
TOP_ECO_CELLS_MAX      := 200
# the flow's global-route WNS at SS against the sign-off's setup slack at SS
GROUTE_WNS_GAP_MAX_PS  := 15
