# Runs a stage script read whole first, so that editing it cannot disturb a session under way
source $::env(STAGE_SCRIPT)
