# Other drive strengths and thresholds of the same functions, which the comparison must not see
s/^  AO32x1_ASAP7_75t_R /  AO32x2_ASAP7_75t_L /
s/^  INVx1_ASAP7_75t_R /  INVx3_ASAP7_75t_SL /
s/^  OR2x2_ASAP7_75t_R /  OR2x6_ASAP7_75t_R /
