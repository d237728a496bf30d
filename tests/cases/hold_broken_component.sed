s/^\( *- hold3\) HB1xp67_ASAP7_75t_R /\1 /
