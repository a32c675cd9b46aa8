b54303acab47736d5037b70e53cb9449cddc5e0e9a500efcf07757d0d729a406  final/utx.def
b4d8c1a655e17b12ff087723361f43866436948e69a343f92004701ad37e3f81  abstract/utx.lef
