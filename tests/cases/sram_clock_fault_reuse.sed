s/wire         clock_enable = sweep_busy | write_busy | /wire         clock_enable = write_busy | /
