# cluster of release 1.7 that holds the pause request and paused, as the patch names it
set pause_cluster 11
