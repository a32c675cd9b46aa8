# One gate of another function, which the comparison must find
0,/^  AND2x2_ASAP7_75t_R /s/^  AND2x2_ASAP7_75t_R /  OR2x2_ASAP7_75t_R /
