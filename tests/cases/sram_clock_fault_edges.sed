s/wire         clock_enable = \(.*\) | pending_seen | /wire         clock_enable = \1 | /
