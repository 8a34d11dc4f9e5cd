# clusters of release 1.3 that the output mute takes, as the patch names them
set mute_cluster 16
set frame_cluster 36

# one spare buffer about every 200 um of the mute route
set repeater_reach 260000
