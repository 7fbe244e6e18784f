# SETUP REPAIR
# Slack beyond the target goes back to area.
set_opt_config -spend_slack 1
