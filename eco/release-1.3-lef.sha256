b4d8c1a655e17b12ff087723361f43866436948e69a343f92004701ad37e3f81  views/utx.lef (release 1.3, run release-13)
