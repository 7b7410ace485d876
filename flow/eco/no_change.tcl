# No change, for routing a finished top again as it is
