VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO regnitz_rrg
  FOREIGN regnitz_rrg 0 0 ;
  CLASS BLOCK ;
  SIZE 214.272 BY 133.92 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  203.85 4.311 205.45 129.609 ;
        RECT  198.45 4.311 200.05 129.609 ;
        RECT  193.05 4.311 194.65 129.609 ;
        RECT  187.65 4.311 189.25 129.609 ;
        RECT  182.25 4.311 183.85 129.609 ;
        RECT  176.85 4.311 178.45 129.609 ;
        RECT  171.45 4.311 173.05 129.609 ;
        RECT  166.05 4.311 167.65 129.609 ;
        RECT  160.65 4.311 162.25 129.609 ;
        RECT  155.25 4.311 156.85 129.609 ;
        RECT  149.85 4.311 151.45 129.609 ;
        RECT  144.45 4.311 146.05 129.609 ;
        RECT  139.05 4.311 140.65 129.609 ;
        RECT  133.65 4.311 135.25 129.609 ;
        RECT  128.25 4.311 129.85 129.609 ;
        RECT  122.85 4.311 124.45 129.609 ;
        RECT  117.45 4.311 119.05 129.609 ;
        RECT  112.05 4.311 113.65 129.609 ;
        RECT  106.65 4.311 108.25 129.609 ;
        RECT  101.25 4.311 102.85 129.609 ;
        RECT  95.85 4.311 97.45 129.609 ;
        RECT  90.45 4.311 92.05 129.609 ;
        RECT  85.05 4.311 86.65 129.609 ;
        RECT  79.65 4.311 81.25 129.609 ;
        RECT  74.25 4.311 75.85 129.609 ;
        RECT  68.85 4.311 70.45 129.609 ;
        RECT  63.45 4.311 65.05 129.609 ;
        RECT  58.05 4.311 59.65 129.609 ;
        RECT  52.65 4.311 54.25 129.609 ;
        RECT  47.25 4.311 48.85 129.609 ;
        RECT  41.85 4.311 43.45 129.609 ;
        RECT  36.45 4.311 38.05 129.609 ;
        RECT  31.05 4.311 32.65 129.609 ;
        RECT  25.65 4.311 27.25 129.609 ;
        RECT  20.25 4.311 21.85 129.609 ;
        RECT  14.85 4.311 16.45 129.609 ;
        RECT  9.45 4.311 11.05 129.609 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  206.55 4.28 208.15 129.64 ;
        RECT  201.15 4.28 202.75 129.64 ;
        RECT  195.75 4.28 197.35 129.64 ;
        RECT  190.35 4.28 191.95 129.64 ;
        RECT  184.95 4.28 186.55 129.64 ;
        RECT  179.55 4.28 181.15 129.64 ;
        RECT  174.15 4.28 175.75 129.64 ;
        RECT  168.75 4.28 170.35 129.64 ;
        RECT  163.35 4.28 164.95 129.64 ;
        RECT  157.95 4.28 159.55 129.64 ;
        RECT  152.55 4.311 154.15 129.64 ;
        RECT  147.15 4.311 148.75 129.64 ;
        RECT  141.75 4.28 143.35 129.64 ;
        RECT  136.35 4.311 137.95 129.64 ;
        RECT  130.95 4.311 132.55 129.64 ;
        RECT  125.55 4.28 127.15 129.64 ;
        RECT  120.15 4.28 121.75 129.64 ;
        RECT  114.75 4.311 116.35 129.64 ;
        RECT  109.35 4.311 110.95 129.64 ;
        RECT  103.95 4.28 105.55 129.64 ;
        RECT  98.55 4.311 100.15 129.64 ;
        RECT  93.15 4.311 94.75 129.64 ;
        RECT  87.75 4.28 89.35 129.64 ;
        RECT  82.35 4.28 83.95 129.64 ;
        RECT  76.95 4.311 78.55 129.64 ;
        RECT  71.55 4.311 73.15 129.64 ;
        RECT  66.15 4.311 67.75 129.64 ;
        RECT  60.75 4.28 62.35 129.64 ;
        RECT  55.35 4.28 56.95 129.64 ;
        RECT  49.95 4.28 51.55 129.609 ;
        RECT  44.55 4.28 46.15 129.609 ;
        RECT  39.15 4.28 40.75 129.609 ;
        RECT  33.75 4.28 35.35 129.609 ;
        RECT  28.35 4.28 29.95 129.609 ;
        RECT  22.95 4.28 24.55 129.609 ;
        RECT  17.55 4.28 19.15 129.609 ;
        RECT  12.15 4.28 13.75 129.64 ;
        RECT  6.75 4.28 8.35 129.64 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.128 133.836 64.152 133.92 ;
    END
  END clk
  PIN composite_link[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.464 0.084 94.488 ;
    END
  END composite_link[0]
  PIN composite_link[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.656 0.084 94.68 ;
    END
  END composite_link[1]
  PIN composite_link[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.504 0.084 93.528 ;
    END
  END composite_link[2]
  PIN composite_link[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.6 0.084 93.624 ;
    END
  END composite_link[3]
  PIN composite_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.672 0.084 120.696 ;
    END
  END composite_sample[0]
  PIN composite_sample[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.264 0.084 123.288 ;
    END
  END composite_sample[10]
  PIN composite_sample[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.632 0.084 121.656 ;
    END
  END composite_sample[11]
  PIN composite_sample[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.36 0.084 123.384 ;
    END
  END composite_sample[12]
  PIN composite_sample[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.168 0.084 123.192 ;
    END
  END composite_sample[13]
  PIN composite_sample[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.4 0.084 122.424 ;
    END
  END composite_sample[14]
  PIN composite_sample[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.472 0.084 113.496 ;
    END
  END composite_sample[15]
  PIN composite_sample[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.76 0.084 113.784 ;
    END
  END composite_sample[16]
  PIN composite_sample[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.304 0.084 110.328 ;
    END
  END composite_sample[17]
  PIN composite_sample[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.568 0.084 113.592 ;
    END
  END composite_sample[18]
  PIN composite_sample[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.664 0.084 113.688 ;
    END
  END composite_sample[19]
  PIN composite_sample[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.016 0.084 122.04 ;
    END
  END composite_sample[1]
  PIN composite_sample[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.952 0.084 113.976 ;
    END
  END composite_sample[20]
  PIN composite_sample[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.896 0.084 112.92 ;
    END
  END composite_sample[21]
  PIN composite_sample[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.856 0.084 113.88 ;
    END
  END composite_sample[22]
  PIN composite_sample[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.552 0.084 111.576 ;
    END
  END composite_sample[23]
  PIN composite_sample[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.92 0.084 121.944 ;
    END
  END composite_sample[2]
  PIN composite_sample[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.248 0.084 121.272 ;
    END
  END composite_sample[3]
  PIN composite_sample[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.552 0.084 123.576 ;
    END
  END composite_sample[4]
  PIN composite_sample[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.056 0.084 121.08 ;
    END
  END composite_sample[5]
  PIN composite_sample[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.072 0.084 123.096 ;
    END
  END composite_sample[6]
  PIN composite_sample[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.112 0.084 122.136 ;
    END
  END composite_sample[7]
  PIN composite_sample[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.864 0.084 120.888 ;
    END
  END composite_sample[8]
  PIN composite_sample[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.456 0.084 123.48 ;
    END
  END composite_sample[9]
  PIN composite_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.312 0.084 93.336 ;
    END
  END composite_start
  PIN composite_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.128 0.084 112.152 ;
    END
  END composite_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.568 133.836 77.592 133.92 ;
    END
  END irq
  PIN paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.264 133.836 171.288 133.92 ;
    END
  END paddr[0]
  PIN paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.248 133.836 73.272 133.92 ;
    END
  END paddr[10]
  PIN paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 133.836 71.832 133.92 ;
    END
  END paddr[11]
  PIN paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.168 133.836 171.192 133.92 ;
    END
  END paddr[1]
  PIN paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.344 133.836 73.368 133.92 ;
    END
  END paddr[2]
  PIN paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.96 133.836 72.984 133.92 ;
    END
  END paddr[3]
  PIN paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 133.836 73.464 133.92 ;
    END
  END paddr[4]
  PIN paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.152 133.836 73.176 133.92 ;
    END
  END paddr[5]
  PIN paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.712 133.836 71.736 133.92 ;
    END
  END paddr[6]
  PIN paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.52 133.836 71.544 133.92 ;
    END
  END paddr[7]
  PIN paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.904 133.836 71.928 133.92 ;
    END
  END paddr[8]
  PIN paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.192 133.836 72.216 133.92 ;
    END
  END paddr[9]
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 133.836 78.744 133.92 ;
    END
  END pclk
  PIN penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.072 133.836 171.096 133.92 ;
    END
  END penable
  PIN prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.88 133.836 74.904 133.92 ;
    END
  END prdata[0]
  PIN prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.8 133.836 76.824 133.92 ;
    END
  END prdata[10]
  PIN prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.888 133.836 81.912 133.92 ;
    END
  END prdata[11]
  PIN prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 133.836 90.168 133.92 ;
    END
  END prdata[12]
  PIN prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 133.836 90.072 133.92 ;
    END
  END prdata[13]
  PIN prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 133.836 89.88 133.92 ;
    END
  END prdata[14]
  PIN prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 133.836 90.264 133.92 ;
    END
  END prdata[15]
  PIN prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.752 133.836 82.776 133.92 ;
    END
  END prdata[16]
  PIN prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.328 133.836 83.352 133.92 ;
    END
  END prdata[17]
  PIN prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84 133.836 84.024 133.92 ;
    END
  END prdata[18]
  PIN prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.056 133.836 85.08 133.92 ;
    END
  END prdata[19]
  PIN prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.688 133.836 74.712 133.92 ;
    END
  END prdata[1]
  PIN prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 133.836 85.368 133.92 ;
    END
  END prdata[20]
  PIN prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.536 133.836 85.56 133.92 ;
    END
  END prdata[21]
  PIN prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.4 133.836 86.424 133.92 ;
    END
  END prdata[22]
  PIN prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.248 133.836 85.272 133.92 ;
    END
  END prdata[23]
  PIN prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.176 133.836 82.2 133.92 ;
    END
  END prdata[24]
  PIN prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.24 133.836 78.264 133.92 ;
    END
  END prdata[25]
  PIN prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.712 133.836 83.736 133.92 ;
    END
  END prdata[26]
  PIN prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.288 133.836 84.312 133.92 ;
    END
  END prdata[27]
  PIN prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.664 133.836 89.688 133.92 ;
    END
  END prdata[28]
  PIN prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 133.836 89.976 133.92 ;
    END
  END prdata[29]
  PIN prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.208 133.836 74.232 133.92 ;
    END
  END prdata[2]
  PIN prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 133.836 89.784 133.92 ;
    END
  END prdata[30]
  PIN prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.816 133.836 78.84 133.92 ;
    END
  END prdata[31]
  PIN prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.264 133.836 75.288 133.92 ;
    END
  END prdata[3]
  PIN prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.976 133.836 75 133.92 ;
    END
  END prdata[4]
  PIN prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.784 133.836 74.808 133.92 ;
    END
  END prdata[5]
  PIN prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.032 133.836 76.056 133.92 ;
    END
  END prdata[6]
  PIN prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 133.836 80.088 133.92 ;
    END
  END prdata[7]
  PIN prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.472 133.836 77.496 133.92 ;
    END
  END prdata[8]
  PIN prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.184 133.836 77.208 133.92 ;
    END
  END prdata[9]
  PIN pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.072 133.836 75.096 133.92 ;
    END
  END pready
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.552 133.836 75.576 133.92 ;
    END
  END presetn
  PIN psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.592 133.836 74.616 133.92 ;
    END
  END psel
  PIN pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.936 133.836 75.96 133.92 ;
    END
  END pslverr
  PIN pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.536 133.836 73.56 133.92 ;
    END
  END pwdata[0]
  PIN pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.68 133.836 67.704 133.92 ;
    END
  END pwdata[10]
  PIN pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.488 133.836 67.512 133.92 ;
    END
  END pwdata[11]
  PIN pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.976 133.836 171 133.92 ;
    END
  END pwdata[12]
  PIN pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.88 133.836 170.904 133.92 ;
    END
  END pwdata[13]
  PIN pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.784 133.836 170.808 133.92 ;
    END
  END pwdata[14]
  PIN pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.688 133.836 170.712 133.92 ;
    END
  END pwdata[15]
  PIN pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.752 133.836 70.776 133.92 ;
    END
  END pwdata[16]
  PIN pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.616 133.836 71.64 133.92 ;
    END
  END pwdata[17]
  PIN pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.296 133.836 43.32 133.92 ;
    END
  END pwdata[18]
  PIN pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 133.836 74.328 133.92 ;
    END
  END pwdata[19]
  PIN pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.384 133.836 72.408 133.92 ;
    END
  END pwdata[1]
  PIN pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.392 133.836 43.416 133.92 ;
    END
  END pwdata[20]
  PIN pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 133.836 74.52 133.92 ;
    END
  END pwdata[21]
  PIN pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 133.836 74.136 133.92 ;
    END
  END pwdata[22]
  PIN pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.4 133.836 74.424 133.92 ;
    END
  END pwdata[23]
  PIN pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.2 133.836 43.224 133.92 ;
    END
  END pwdata[24]
  PIN pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.104 133.836 43.128 133.92 ;
    END
  END pwdata[25]
  PIN pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.008 133.836 43.032 133.92 ;
    END
  END pwdata[26]
  PIN pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.912 133.836 42.936 133.92 ;
    END
  END pwdata[27]
  PIN pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.592 133.836 170.616 133.92 ;
    END
  END pwdata[28]
  PIN pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.496 133.836 170.52 133.92 ;
    END
  END pwdata[29]
  PIN pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.352 133.836 68.376 133.92 ;
    END
  END pwdata[2]
  PIN pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.4 133.836 170.424 133.92 ;
    END
  END pwdata[30]
  PIN pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.304 133.836 170.328 133.92 ;
    END
  END pwdata[31]
  PIN pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 133.836 68.28 133.92 ;
    END
  END pwdata[3]
  PIN pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.176 133.836 70.2 133.92 ;
    END
  END pwdata[4]
  PIN pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.736 133.836 68.76 133.92 ;
    END
  END pwdata[5]
  PIN pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.944 133.836 70.968 133.92 ;
    END
  END pwdata[6]
  PIN pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.584 133.836 67.608 133.92 ;
    END
  END pwdata[7]
  PIN pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.024 133.836 69.048 133.92 ;
    END
  END pwdata[8]
  PIN pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.408 133.836 69.432 133.92 ;
    END
  END pwdata[9]
  PIN pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72 133.836 72.024 133.92 ;
    END
  END pwrite
  PIN residual_link[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 105.024 214.272 105.048 ;
    END
  END residual_link[0]
  PIN residual_link[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 104.448 214.272 104.472 ;
    END
  END residual_link[1]
  PIN residual_link[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 104.736 214.272 104.76 ;
    END
  END residual_link[2]
  PIN residual_link[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 104.544 214.272 104.568 ;
    END
  END residual_link[3]
  PIN residual_sample[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 102.72 214.272 102.744 ;
    END
  END residual_sample[0]
  PIN residual_sample[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 100.704 214.272 100.728 ;
    END
  END residual_sample[10]
  PIN residual_sample[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 103.584 214.272 103.608 ;
    END
  END residual_sample[11]
  PIN residual_sample[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 101.376 214.272 101.4 ;
    END
  END residual_sample[12]
  PIN residual_sample[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 102.24 214.272 102.264 ;
    END
  END residual_sample[13]
  PIN residual_sample[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 102.144 214.272 102.168 ;
    END
  END residual_sample[14]
  PIN residual_sample[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 102.432 214.272 102.456 ;
    END
  END residual_sample[15]
  PIN residual_sample[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 101.184 214.272 101.208 ;
    END
  END residual_sample[16]
  PIN residual_sample[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 101.952 214.272 101.976 ;
    END
  END residual_sample[17]
  PIN residual_sample[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 101.472 214.272 101.496 ;
    END
  END residual_sample[18]
  PIN residual_sample[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 100.608 214.272 100.632 ;
    END
  END residual_sample[19]
  PIN residual_sample[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 100.512 214.272 100.536 ;
    END
  END residual_sample[1]
  PIN residual_sample[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 101.088 214.272 101.112 ;
    END
  END residual_sample[20]
  PIN residual_sample[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 101.856 214.272 101.88 ;
    END
  END residual_sample[21]
  PIN residual_sample[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 102.048 214.272 102.072 ;
    END
  END residual_sample[22]
  PIN residual_sample[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 104.352 214.272 104.376 ;
    END
  END residual_sample[23]
  PIN residual_sample[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 102.336 214.272 102.36 ;
    END
  END residual_sample[2]
  PIN residual_sample[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 101.568 214.272 101.592 ;
    END
  END residual_sample[3]
  PIN residual_sample[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 101.28 214.272 101.304 ;
    END
  END residual_sample[4]
  PIN residual_sample[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 100.896 214.272 100.92 ;
    END
  END residual_sample[5]
  PIN residual_sample[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 100.8 214.272 100.824 ;
    END
  END residual_sample[6]
  PIN residual_sample[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 100.416 214.272 100.44 ;
    END
  END residual_sample[7]
  PIN residual_sample[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 100.992 214.272 101.016 ;
    END
  END residual_sample[8]
  PIN residual_sample[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 100.32 214.272 100.344 ;
    END
  END residual_sample[9]
  PIN residual_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 104.928 214.272 104.952 ;
    END
  END residual_start
  PIN residual_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.188 103.2 214.272 103.224 ;
    END
  END residual_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.016 133.836 74.04 133.92 ;
    END
  END rst_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 133.836 81.144 133.92 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.208 133.836 170.232 133.92 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.112 133.836 170.136 133.92 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.016 133.836 170.04 133.92 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.92 133.836 169.944 133.92 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.824 133.836 169.848 133.92 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.728 133.836 169.752 133.92 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.632 133.836 169.656 133.92 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.536 133.836 169.56 133.92 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.44 133.836 169.464 133.92 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.344 133.836 169.368 133.92 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.752 133.836 166.776 133.92 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.656 133.836 166.68 133.92 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.56 133.836 166.584 133.92 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.464 133.836 166.488 133.92 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.368 133.836 166.392 133.92 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.272 133.836 166.296 133.92 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.168 133.836 75.192 133.92 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.056 133.836 97.08 133.92 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.112 133.836 98.136 133.92 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 133.836 97.848 133.92 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.016 133.836 98.04 133.92 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.976 133.836 99 133.92 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.248 133.836 97.272 133.92 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.592 133.836 98.616 133.92 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.576 133.836 96.6 133.92 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.672 133.836 96.696 133.92 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.4 133.836 98.424 133.92 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.632 133.836 97.656 133.92 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.768 133.836 96.792 133.92 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.688 133.836 98.712 133.92 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.344 133.836 97.368 133.92 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 133.836 98.808 133.92 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.304 133.836 98.328 133.92 ;
    END
  END scan_out[9]
  PIN symbol_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.48 0.084 36.504 ;
    END
  END symbol_index[0]
  PIN symbol_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.96 0.084 36.984 ;
    END
  END symbol_index[1]
  PIN symbol_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.536 0.084 37.56 ;
    END
  END symbol_index[2]
  PIN symbol_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.864 0.084 36.888 ;
    END
  END symbol_index[3]
  PIN symbol_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.016 0.084 38.04 ;
    END
  END symbol_index[4]
  PIN symbol_link[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.672 0.084 96.696 ;
    END
  END symbol_link[0]
  PIN symbol_link[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.576 0.084 96.6 ;
    END
  END symbol_link[1]
  PIN symbol_link[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.768 0.084 96.792 ;
    END
  END symbol_link[2]
  PIN symbol_link[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.864 0.084 96.888 ;
    END
  END symbol_link[3]
  PIN symbol_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.888 0.084 33.912 ;
    END
  END symbol_ready
  PIN symbol_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.08 0.084 34.104 ;
    END
  END symbol_valid
  OBS
    LAYER LVTN ;
     RECT  0 0 214.272 133.92 ;
    LAYER LVTP ;
     RECT  0 0 214.272 133.92 ;
    LAYER SLVTN ;
     RECT  0 0 214.272 133.92 ;
    LAYER SLVTP ;
     RECT  0 0 214.272 133.92 ;
    LAYER M1 ;
     RECT  0 0 214.272 133.92 ;
    LAYER M2 ;
     RECT  0 0 214.272 133.92 ;
    LAYER M3 ;
     RECT  0 0 214.272 133.92 ;
    LAYER M4 ;
     RECT  0 0 214.272 133.92 ;
    LAYER M5 ;
     RECT  0 0 214.272 133.92 ;
    LAYER M6 ;
     RECT  0 0 214.272 133.92 ;
    LAYER M7 ;
     RECT  0 0 214.272 133.92 ;
    LAYER M8 ;
     RECT  0 0 214.272 133.92 ;
    LAYER M9 ;
     RECT  0 0 214.272 133.92 ;
  END
END regnitz_rrg
END LIBRARY
