# Router options for the layout stages

# The router's hold repair also pads ends that meet the hold margin narrowly,
# which OpenROAD's does not. The change stage passes this option to stop it.
# The file is kept apart from tools.mk, whose content restarts synthesis.
export HOLD_REPAIR_OPTIONS := -hold_missed_only
