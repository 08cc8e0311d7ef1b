ba96c1e4754167f9fbce338f68d8a5a0ca0ab7f471771f528dd9c6533fd64183  pornic_rtr.def
