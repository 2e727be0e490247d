# expect: clock port rgmii_rxc has no FREQUENCY
/^FREQUENCY PORT "rgmii_rxc"/d
