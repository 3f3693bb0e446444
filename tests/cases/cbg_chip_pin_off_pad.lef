# Wrong die abstract for the hand-off check: RST_N is moved to TopMetal1 and SCAN_EN has no pin, so chip-views must fail on it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cbg_chip
  FOREIGN cbg_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2928 BY 2532.6 ;
  PIN CLK_WAKE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1095 2392 1165 2462 ;
    END
  END CLK_WAKE
  PIN CS_N
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1667 2392 1737 2462 ;
    END
  END CS_N
  PIN MISO
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1858 2392 1928 2462 ;
    END
  END MISO
  PIN MOSI
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1763 2392 1833 2462 ;
    END
  END MOSI
  PIN OSC_EN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1191 2392 1261 2462 ;
    END
  END OSC_EN
  PIN OSC_IN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1381 2392 1451 2462 ;
    END
  END OSC_IN
  PIN RST_N
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  1000 2392 1070 2462 ;
    END
  END RST_N
  PIN RxD[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1389 140 1459 ;
    END
  END RxD[0]
  PIN RxD[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  335 70 405 140 ;
    END
  END RxD[10]
  PIN RxD[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  832 70 902 140 ;
    END
  END RxD[11]
  PIN RxD[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 863 2858 933 ;
    END
  END RxD[12]
  PIN RxD[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 338 2858 408 ;
    END
  END RxD[13]
  PIN RxD[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2324 70 2394 140 ;
    END
  END RxD[14]
  PIN RxD[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1827 70 1897 140 ;
    END
  END RxD[15]
  PIN RxD[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1915 140 1985 ;
    END
  END RxD[1]
  PIN RxD[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  333 2392 403 2462 ;
    END
  END RxD[2]
  PIN RxD[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  619 2392 689 2462 ;
    END
  END RxD[3]
  PIN RxD[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 1389 2858 1459 ;
    END
  END RxD[4]
  PIN RxD[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 1915 2858 1985 ;
    END
  END RxD[5]
  PIN RxD[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2335 2392 2405 2462 ;
    END
  END RxD[6]
  PIN RxD[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2049 2392 2119 2462 ;
    END
  END RxD[7]
  PIN RxD[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 863 140 933 ;
    END
  END RxD[8]
  PIN RxD[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 338 140 408 ;
    END
  END RxD[9]
  PIN SCAN_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1230 70 1300 140 ;
    END
  END SCAN_CLK
  PIN SCK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1572 2392 1642 2462 ;
    END
  END SCK
  PIN TEST_MODE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1628 70 1698 140 ;
    END
  END TEST_MODE
  PIN TxD[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1494 140 1564 ;
    END
  END TxD[0]
  PIN TxD[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  434 70 504 140 ;
    END
  END TxD[10]
  PIN TxD[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  932 70 1002 140 ;
    END
  END TxD[11]
  PIN TxD[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 968 2858 1038 ;
    END
  END TxD[12]
  PIN TxD[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 443 2858 513 ;
    END
  END TxD[13]
  PIN TxD[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2424 70 2494 140 ;
    END
  END TxD[14]
  PIN TxD[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1926 70 1996 140 ;
    END
  END TxD[15]
  PIN TxD[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2020 140 2090 ;
    END
  END TxD[1]
  PIN TxD[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  428 2392 498 2462 ;
    END
  END TxD[2]
  PIN TxD[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  714 2392 784 2462 ;
    END
  END TxD[3]
  PIN TxD[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 1494 2858 1564 ;
    END
  END TxD[4]
  PIN TxD[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 2020 2858 2090 ;
    END
  END TxD[5]
  PIN TxD[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2430 2392 2500 2462 ;
    END
  END TxD[6]
  PIN TxD[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2144 2392 2214 2462 ;
    END
  END TxD[7]
  PIN TxD[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 968 140 1038 ;
    END
  END TxD[8]
  PIN TxD[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 443 140 513 ;
    END
  END TxD[9]
  PIN TxEN_N[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1599 140 1669 ;
    END
  END TxEN_N[0]
  PIN TxEN_N[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  534 70 604 140 ;
    END
  END TxEN_N[10]
  PIN TxEN_N[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1031 70 1101 140 ;
    END
  END TxEN_N[11]
  PIN TxEN_N[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 1074 2858 1144 ;
    END
  END TxEN_N[12]
  PIN TxEN_N[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 548 2858 618 ;
    END
  END TxEN_N[13]
  PIN TxEN_N[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2523 70 2593 140 ;
    END
  END TxEN_N[14]
  PIN TxEN_N[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2026 70 2096 140 ;
    END
  END TxEN_N[15]
  PIN TxEN_N[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2125 140 2195 ;
    END
  END TxEN_N[1]
  PIN TxEN_N[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  523 2392 593 2462 ;
    END
  END TxEN_N[2]
  PIN TxEN_N[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  809 2392 879 2462 ;
    END
  END TxEN_N[3]
  PIN TxEN_N[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 1599 2858 1669 ;
    END
  END TxEN_N[4]
  PIN TxEN_N[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2788 2125 2858 2195 ;
    END
  END TxEN_N[5]
  PIN TxEN_N[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2525 2392 2595 2462 ;
    END
  END TxEN_N[6]
  PIN TxEN_N[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2239 2392 2309 2462 ;
    END
  END TxEN_N[7]
  PIN TxEN_N[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1074 140 1144 ;
    END
  END TxEN_N[8]
  PIN TxEN_N[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 548 140 618 ;
    END
  END TxEN_N[9]
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2125 70 2195 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1131 70 1201 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  633 70 703 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2788 1704 2858 1774 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2788 653 2858 723 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  905 2392 975 2462 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1704 140 1774 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 653 140 723 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2225 70 2295 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1727 70 1797 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  733 70 803 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2788 1810 2858 1880 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2788 758 2858 828 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1953 2392 2023 2462 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1810 140 1880 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 758 140 828 ;
    END
  END IOVSS
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  1330 70 1400 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2788 1179 2858 1249 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1477 2392 1547 2462 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1179 140 1249 ;
    END
  END VSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  1429 70 1499 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2788 1284 2858 1354 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1286 2392 1356 2462 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1284 140 1354 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  70 70 2858 2462 ;
    LAYER Metal2 ;
     RECT  70 70 2858 2462 ;
    LAYER Metal3 ;
     RECT  70 70 2858 2462 ;
    LAYER Metal4 ;
     RECT  70 70 2858 2462 ;
    LAYER Metal5 ;
     RECT  70 70 2858 2462 ;
    LAYER TopMetal1 ;
     RECT  70 70 2858 2462 ;
    LAYER TopMetal2 ;
     RECT  70 70 2858 2462 ;
  END
END cbg_chip
END LIBRARY
