# Release 1.3 flow settings

# Read last, by a make given FLOW_SETTINGS=flow/gated.mk, so a value set here
# overrides flow/config.mk and mk/backend.mk for release 1.3 alone. A value
# that the makefiles expand while reading (RTL_DIR, FLOW_SDC, DESIGN_NAME, the
# corners in the hand-off file names) is fixed by then: give it on the command
# line of the recursive make in mk/gated.mk instead.
