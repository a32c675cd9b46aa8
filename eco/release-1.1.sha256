f5d372bba54dd30fc20cc50cbdb61b62e68a53d5733d2590089fff782ee70c1b  eco/final/utx.def
