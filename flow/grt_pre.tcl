# Setup margin of the repair at global route

# The flow's repair after global routing takes the same margin variable as the repair after the tree. Global
# routing has a margin of its own, so it is set here for this stage only.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN_PS)
utl::info FLW 960 "setup margin at global route: $::env(SETUP_SLACK_MARGIN) ps"
