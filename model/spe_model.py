import argparse
from dataclasses import dataclass, field

SIZES = (4, 8, 16, 32)
SHAPES = tuple((w, h) for h in SIZES for w in SIZES)
LANES = 64
MAX_CANDIDATES = 8
SAMPLE_MAX = 1023
COMP_LUMA, COMP_CB, COMP_CR, COMP_ILLEGAL = 0, 1, 2, 3
SIDE_ABOVE, SIDE_LEFT = 0, 1

# integer transform matrices of ITU-T H.266 (Versatile Video Coding),
# clause 8.7.4.5 "Transformation process", indexed [frequency][sample]

# dct-ii: cos(pi * m / 64) at the matrix scale, m = 1 .. 32
DCT2_COS = (None, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67,
            64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0)

DST7 = {
    4: [
        [ 29,  55,  74,  84],
        [ 74,  74,   0, -74],
        [ 84, -29, -74,  55],
        [ 55, -84,  74, -29],
    ],
    8: [
        [ 17,  32,  46,  60,  71,  78,  85,  86],
        [ 46,  78,  86,  71,  32, -17, -60, -85],
        [ 71,  85,  32, -46, -86, -60,  17,  78],
        [ 85,  46, -60, -78,  17,  86,  32, -71],
        [ 86, -17, -85,  32,  78, -46, -71,  60],
        [ 78, -71, -17,  85, -60, -32,  86, -46],
        [ 60, -86,  71, -17, -46,  85, -78,  32],
        [ 32, -60,  78, -86,  85, -71,  46, -17],
    ],
    16: [
        [  8,  17,  25,  33,  40,  48,  55,  62,  68,  73,  77,  81,  85,  87,  88,  88],
        [ 25,  48,  68,  81,  88,  88,  81,  68,  48,  25,   0, -25, -48, -68, -81, -88],
        [ 40,  73,  88,  85,  62,  25, -17, -55, -81, -88, -77, -48,  -8,  33,  68,  87],
        [ 55,  87,  81,  40, -17, -68, -88, -73, -25,  33,  77,  88,  62,   8, -48, -85],
        [ 68,  88,  48, -25, -81, -81, -25,  48,  88,  68,   0, -68, -88, -48,  25,  81],
        [ 77,  77,   0, -77, -77,   0,  77,  77,   0, -77, -77,   0,  77,  77,   0, -77],
        [ 85,  55, -48, -87,  -8,  81,  62, -40, -88, -17,  77,  68, -33, -88, -25,  73],
        [ 88,  25, -81, -48,  68,  68, -48, -81,  25,  88,   0, -88, -25,  81,  48, -68],
        [ 88,  -8, -88,  17,  87, -25, -85,  33,  81, -40, -77,  48,  73, -55, -68,  62],
        [ 87, -40, -68,  73,  33, -88,   8,  85, -48, -62,  77,  25, -88,  17,  81, -55],
        [ 81, -68, -25,  88, -48, -48,  88, -25, -68,  81,   0, -81,  68,  25, -88,  48],
        [ 73, -85,  25,  55, -88,  48,  33, -87,  68,   8, -77,  81, -17, -62,  88, -40],
        [ 62, -88,  68,  -8, -55,  88, -73,  17,  48, -87,  77, -25, -40,  85, -81,  33],
        [ 48, -81,  88, -68,  25,  25, -68,  88, -81,  48,   0, -48,  81, -88,  68, -25],
        [ 33, -62,  81, -88,  85, -68,  40,  -8, -25,  55, -77,  88, -87,  73, -48,  17],
        [ 17, -33,  48, -62,  73, -81,  87, -88,  88, -85,  77, -68,  55, -40,  25,  -8],
    ],
    32: [
        [  4,   9,  13,  17,  21,  26,  30,  34,  38,  42,  46,  50,  53,  56,  60,  63,
          66,  68,  72,  74,  77,  78,  80,  82,  84,  85,  86,  87,  88,  89,  90,  90],
        [ 13,  26,  38,  50,  60,  68,  77,  82,  86,  89,  90,  88,  85,  80,  74,  66,
          56,  46,  34,  21,   9,  -4, -17, -30, -42, -53, -63, -72, -78, -84, -87, -90],
        [ 21,  42,  60,  74,  84,  89,  89,  84,  74,  60,  42,  21,   0, -21, -42, -60,
         -74, -84, -89, -89, -84, -74, -60, -42, -21,   0,  21,  42,  60,  74,  84,  89],
        [ 30,  56,  77,  87,  89,  80,  63,  38,   9, -21, -50, -72, -85, -90, -84, -68,
         -46, -17,  13,  42,  66,  82,  90,  86,  74,  53,  26,  -4, -34, -60, -78, -88],
        [ 38,  68,  86,  88,  74,  46,   9, -30, -63, -84, -90, -78, -53, -17,  21,  56,
          80,  90,  82,  60,  26, -13, -50, -77, -89, -85, -66, -34,   4,  42,  72,  87],
        [ 46,  78,  90,  77,  42,  -4, -50, -80, -90, -74, -38,   9,  53,  82,  89,  72,
          34, -13, -56, -84, -88, -68, -30,  17,  60,  85,  87,  66,  26, -21, -63, -86],
        [ 53,  85,  85,  53,   0, -53, -85, -85, -53,   0,  53,  85,  85,  53,   0, -53,
         -85, -85, -53,   0,  53,  85,  85,  53,   0, -53, -85, -85, -53,   0,  53,  85],
        [ 60,  89,  74,  21, -42, -84, -84, -42,  21,  74,  89,  60,   0, -60, -89, -74,
         -21,  42,  84,  84,  42, -21, -74, -89, -60,   0,  60,  89,  74,  21, -42, -84],
        [ 66,  90,  56, -13, -74, -87, -46,  26,  80,  84,  34, -38, -85, -78, -21,  50,
          88,  72,   9, -60, -90, -63,   4,  68,  89,  53, -17, -77, -86, -42,  30,  82],
        [ 72,  86,  34, -46, -89, -63,  13,  78,  82,  21, -56, -90, -53,  26,  84,  77,
           9, -66, -88, -42,  38,  87,  68,  -4, -74, -85, -30,  50,  90,  60, -17, -80],
        [ 77,  80,   9, -72, -84, -17,  66,  86,  26, -60, -88, -34,  53,  90,  42, -46,
         -90, -50,  38,  89,  56, -30, -87, -63,  21,  85,  68, -13, -82, -74,   4,  78],
        [ 80,  72, -17, -86, -60,  34,  90,  46, -50, -89, -30,  63,  85,  13, -74, -78,
           4,  82,  68, -21, -87, -56,  38,  90,  42, -53, -88, -26,  66,  84,   9, -77],
        [ 84,  60, -42, -89, -21,  74,  74, -21, -89, -42,  60,  84,   0, -84, -60,  42,
          89,  21, -74, -74,  21,  89,  42, -60, -84,   0,  84,  60, -42, -89, -21,  74],
        [ 86,  46, -63, -78,  21,  90,  26, -77, -66,  42,  87,   4, -85, -50,  60,  80,
         -17, -90, -30,  74,  68, -38, -88,  -9,  84,  53, -56, -82,  13,  89,  34, -72],
        [ 88,  30, -78, -56,  60,  77, -34, -87,   4,  89,  26, -80, -53,  63,  74, -38,
         -86,   9,  90,  21, -82, -50,  66,  72, -42, -85,  13,  90,  17, -84, -46,  68],
        [ 90,  13, -87, -26,  84,  38, -78, -50,  72,  60, -63, -68,  53,  77, -42, -82,
          30,  86, -17, -89,   4,  90,   9, -88, -21,  85,  34, -80, -46,  74,  56, -66],
        [ 90,  -4, -90,   9,  89, -13, -88,  17,  87, -21, -86,  26,  85, -30, -84,  34,
          82, -38, -80,  42,  78, -46, -77,  50,  74, -53, -72,  56,  68, -60, -66,  63],
        [ 89, -21, -84,  42,  74, -60, -60,  74,  42, -84, -21,  89,   0, -89,  21,  84,
         -42, -74,  60,  60, -74, -42,  84,  21, -89,   0,  89, -21, -84,  42,  74, -60],
        [ 87, -38, -72,  68,  42, -86,  -4,  88, -34, -74,  66,  46, -85,  -9,  89, -30,
         -77,  63,  50, -84, -13,  90, -26, -78,  60,  53, -82, -17,  90, -21, -80,  56],
        [ 85, -53, -53,  85,   0, -85,  53,  53, -85,   0,  85, -53, -53,  85,   0, -85,
          53,  53, -85,   0,  85, -53, -53,  85,   0, -85,  53,  53, -85,   0,  85, -53],
        [ 82, -66, -30,  90, -42, -56,  86, -13, -77,  74,  17, -87,  53,  46, -89,  26,
          68, -80,  -4,  84, -63, -34,  90, -38, -60,  85,  -9, -78,  72,  21, -88,  50],
        [ 78, -77,  -4,  80, -74,  -9,  82, -72, -13,  84, -68, -17,  85, -66, -21,  86,
         -63, -26,  87, -60, -30,  88, -56, -34,  89, -53, -38,  90, -50, -42,  90, -46],
        [ 74, -84,  21,  60, -89,  42,  42, -89,  60,  21, -84,  74,   0, -74,  84, -21,
         -60,  89, -42, -42,  89, -60, -21,  84, -74,   0,  74, -84,  21,  60, -89,  42],
        [ 68, -88,  46,  30, -84,  78, -17, -56,  90, -60, -13,  77, -85,  34,  42, -87,
          72,  -4, -66,  89, -50, -26,  82, -80,  21,  53, -90,  63,   9, -74,  86, -38],
        [ 63, -90,  66,  -4, -60,  90, -68,   9,  56, -89,  72, -13, -53,  88, -74,  17,
          50, -87,  77, -21, -46,  86, -78,  26,  42, -85,  80, -30, -38,  84, -82,  34],
        [ 56, -87,  80, -38, -21,  72, -90,  68, -17, -42,  82, -86,  53,   4, -60,  88,
         -78,  34,  26, -74,  90, -66,  13,  46, -84,  85, -50,  -9,  63, -89,  77, -30],
        [ 50, -82,  88, -66,  21,  30, -72,  90, -78,  42,   9, -56,  85, -86,  60, -13,
         -38,  77, -90,  74, -34, -17,  63, -87,  84, -53,   4,  46, -80,  89, -68,  26],
        [ 42, -74,  89, -84,  60, -21, -21,  60, -84,  89, -74,  42,   0, -42,  74, -89,
          84, -60,  21,  21, -60,  84, -89,  74, -42,   0,  42, -74,  89, -84,  60, -21],
        [ 34, -63,  82, -90,  84, -66,  38,  -4, -30,  60, -80,  90, -85,  68, -42,   9,
          26, -56,  78, -89,  86, -72,  46, -13, -21,  53, -77,  88, -87,  74, -50,  17],
        [ 26, -50,  68, -82,  89, -88,  80, -66,  46, -21,  -4,  30, -53,  72, -84,  90,
         -87,  78, -63,  42, -17,  -9,  34, -56,  74, -85,  90, -86,  77, -60,  38, -13],
        [ 17, -34,  50, -63,  74, -82,  87, -90,  88, -84,  77, -66,  53, -38,  21,  -4,
         -13,  30, -46,  60, -72,  80, -86,  90, -89,  85, -78,  68, -56,  42, -26,   9],
        [  9, -17,  26, -34,  42, -50,  56, -63,  68, -74,  78, -82,  85, -87,  89, -90,
          90, -88,  86, -84,  80, -77,  72, -66,  60, -53,  46, -38,  30, -21,  13,  -4],
    ],
}

DCT8 = {
    4: [
        [ 84,  74,  55,  29],
        [ 74,   0, -74, -74],
        [ 55, -74, -29,  84],
        [ 29, -74,  84, -55],
    ],
    8: [
        [ 86,  85,  78,  71,  60,  46,  32,  17],
        [ 85,  60,  17, -32, -71, -86, -78, -46],
        [ 78,  17, -60, -86, -46,  32,  85,  71],
        [ 71, -32, -86, -17,  78,  60, -46, -85],
        [ 60, -71, -46,  78,  32, -85, -17,  86],
        [ 46, -86,  32,  60, -85,  17,  71, -78],
        [ 32, -78,  85, -46, -17,  71, -86,  60],
        [ 17, -46,  71, -85,  86, -78,  60, -32],
    ],
    16: [
        [ 88,  88,  87,  85,  81,  77,  73,  68,  62,  55,  48,  40,  33,  25,  17,   8],
        [ 88,  81,  68,  48,  25,   0, -25, -48, -68, -81, -88, -88, -81, -68, -48, -25],
        [ 87,  68,  33,  -8, -48, -77, -88, -81, -55, -17,  25,  62,  85,  88,  73,  40],
        [ 85,  48,  -8, -62, -88, -77, -33,  25,  73,  88,  68,  17, -40, -81, -87, -55],
        [ 81,  25, -48, -88, -68,   0,  68,  88,  48, -25, -81, -81, -25,  48,  88,  68],
        [ 77,   0, -77, -77,   0,  77,  77,   0, -77, -77,   0,  77,  77,   0, -77, -77],
        [ 73, -25, -88, -33,  68,  77, -17, -88, -40,  62,  81,  -8, -87, -48,  55,  85],
        [ 68, -48, -81,  25,  88,   0, -88, -25,  81,  48, -68, -68,  48,  81, -25, -88],
        [ 62, -68, -55,  73,  48, -77, -40,  81,  33, -85, -25,  87,  17, -88,  -8,  88],
        [ 55, -81, -17,  88, -25, -77,  62,  48, -85,  -8,  88, -33, -73,  68,  40, -87],
        [ 48, -88,  25,  68, -81,   0,  81, -68, -25,  88, -48, -48,  88, -25, -68,  81],
        [ 40, -88,  62,  17, -81,  77,  -8, -68,  87, -33, -48,  88, -55, -25,  85, -73],
        [ 33, -81,  85, -40, -25,  77, -87,  48,  17, -73,  88, -55,  -8,  68, -88,  62],
        [ 25, -68,  88, -81,  48,   0, -48,  81, -88,  68, -25, -25,  68, -88,  81, -48],
        [ 17, -48,  73, -87,  88, -77,  55, -25,  -8,  40, -68,  85, -88,  81, -62,  33],
        [  8, -25,  40, -55,  68, -77,  85, -88,  88, -87,  81, -73,  62, -48,  33, -17],
    ],
    32: [
        [ 90,  90,  89,  88,  87,  86,  85,  84,  82,  80,  78,  77,  74,  72,  68,  66,
          63,  60,  56,  53,  50,  46,  42,  38,  34,  30,  26,  21,  17,  13,   9,   4],
        [ 90,  87,  84,  78,  72,  63,  53,  42,  30,  17,   4,  -9, -21, -34, -46, -56,
         -66, -74, -80, -85, -88, -90, -89, -86, -82, -77, -68, -60, -50, -38, -26, -13],
        [ 89,  84,  74,  60,  42,  21,   0, -21, -42, -60, -74, -84, -89, -89, -84, -74,
         -60, -42, -21,   0,  21,  42,  60,  74,  84,  89,  89,  84,  74,  60,  42,  21],
        [ 88,  78,  60,  34,   4, -26, -53, -74, -86, -90, -82, -66, -42, -13,  17,  46,
          68,  84,  90,  85,  72,  50,  21,  -9, -38, -63, -80, -89, -87, -77, -56, -30],
        [ 87,  72,  42,   4, -34, -66, -85, -89, -77, -50, -13,  26,  60,  82,  90,  80,
          56,  21, -17, -53, -78, -90, -84, -63, -30,   9,  46,  74,  88,  86,  68,  38],
        [ 86,  63,  21, -26, -66, -87, -85, -60, -17,  30,  68,  88,  84,  56,  13, -34,
         -72, -89, -82, -53,  -9,  38,  74,  90,  80,  50,   4, -42, -77, -90, -78, -46],
        [ 85,  53,   0, -53, -85, -85, -53,   0,  53,  85,  85,  53,   0, -53, -85, -85,
         -53,   0,  53,  85,  85,  53,   0, -53, -85, -85, -53,   0,  53,  85,  85,  53],
        [ 84,  42, -21, -74, -89, -60,   0,  60,  89,  74,  21, -42, -84, -84, -42,  21,
          74,  89,  60,   0, -60, -89, -74, -21,  42,  84,  84,  42, -21, -74, -89, -60],
        [ 82,  30, -42, -86, -77, -17,  53,  89,  68,   4, -63, -90, -60,   9,  72,  88,
          50, -21, -78, -85, -38,  34,  84,  80,  26, -46, -87, -74, -13,  56,  90,  66],
        [ 80,  17, -60, -90, -50,  30,  85,  74,   4, -68, -87, -38,  42,  88,  66,  -9,
         -77, -84, -26,  53,  90,  56, -21, -82, -78, -13,  63,  89,  46, -34, -86, -72],
        [ 78,   4, -74, -82, -13,  68,  85,  21, -63, -87, -30,  56,  89,  38, -50, -90,
         -46,  42,  90,  53, -34, -88, -60,  26,  86,  66, -17, -84, -72,   9,  80,  77],
        [ 77,  -9, -84, -66,  26,  88,  53, -42, -90, -38,  56,  87,  21, -68, -82,  -4,
          78,  74, -13, -85, -63,  30,  89,  50, -46, -90, -34,  60,  86,  17, -72, -80],
        [ 74, -21, -89, -42,  60,  84,   0, -84, -60,  42,  89,  21, -74, -74,  21,  89,
          42, -60, -84,   0,  84,  60, -42, -89, -21,  74,  74, -21, -89, -42,  60,  84],
        [ 72, -34, -89, -13,  82,  56, -53, -84,   9,  88,  38, -68, -74,  30,  90,  17,
         -80, -60,  50,  85,  -4, -87, -42,  66,  77, -26, -90, -21,  78,  63, -46, -86],
        [ 68, -46, -84,  17,  90,  13, -85, -42,  72,  66, -50, -82,  21,  90,   9, -86,
         -38,  74,  63, -53, -80,  26,  89,   4, -87, -34,  77,  60, -56, -78,  30,  88],
        [ 66, -56, -74,  46,  80, -34, -85,  21,  88,  -9, -90,  -4,  89,  17, -86, -30,
          82,  42, -77, -53,  68,  63, -60, -72,  50,  78, -38, -84,  26,  87, -13, -90],
        [ 63, -66, -60,  68,  56, -72, -53,  74,  50, -77, -46,  78,  42, -80, -38,  82,
          34, -84, -30,  85,  26, -86, -21,  87,  17, -88, -13,  89,   9, -90,  -4,  90],
        [ 60, -74, -42,  84,  21, -89,   0,  89, -21, -84,  42,  74, -60, -60,  74,  42,
         -84, -21,  89,   0, -89,  21,  84, -42, -74,  60,  60, -74, -42,  84,  21, -89],
        [ 56, -80, -21,  90, -17, -82,  53,  60, -78, -26,  90, -13, -84,  50,  63, -77,
         -30,  89,  -9, -85,  46,  66, -74, -34,  88,  -4, -86,  42,  68, -72, -38,  87],
        [ 53, -85,   0,  85, -53, -53,  85,   0, -85,  53,  53, -85,   0,  85, -53, -53,
          85,   0, -85,  53,  53, -85,   0,  85, -53, -53,  85,   0, -85,  53,  53, -85],
        [ 50, -88,  21,  72, -78,  -9,  85, -60, -38,  90, -34, -63,  84,  -4, -80,  68,
          26, -89,  46,  53, -87,  17,  74, -77, -13,  86, -56, -42,  90, -30, -66,  82],
        [ 46, -90,  42,  50, -90,  38,  53, -89,  34,  56, -88,  30,  60, -87,  26,  63,
         -86,  21,  66, -85,  17,  68, -84,  13,  72, -82,   9,  74, -80,   4,  77, -78],
        [ 42, -89,  60,  21, -84,  74,   0, -74,  84, -21, -60,  89, -42, -42,  89, -60,
         -21,  84, -74,   0,  74, -84,  21,  60, -89,  42,  42, -89,  60,  21, -84,  74],
        [ 38, -86,  74,  -9, -63,  90, -53, -21,  80, -82,  26,  50, -89,  66,   4, -72,
          87, -42, -34,  85, -77,  13,  60, -90,  56,  17, -78,  84, -30, -46,  88, -68],
        [ 34, -82,  84, -38, -30,  80, -85,  42,  26, -78,  86, -46, -21,  77, -87,  50,
          17, -74,  88, -53, -13,  72, -89,  56,   9, -68,  90, -60,  -4,  66, -90,  63],
        [ 30, -77,  89, -63,   9,  50, -85,  84, -46, -13,  66, -90,  74, -26, -34,  78,
         -88,  60,  -4, -53,  86, -82,  42,  17, -68,  90, -72,  21,  38, -80,  87, -56],
        [ 26, -68,  89, -80,  46,   4, -53,  84, -87,  63, -17, -34,  74, -90,  77, -38,
         -13,  60, -86,  85, -56,   9,  42, -78,  90, -72,  30,  21, -66,  88, -82,  50],
        [ 21, -60,  84, -89,  74, -42,   0,  42, -74,  89, -84,  60, -21, -21,  60, -84,
          89, -74,  42,   0, -42,  74, -89,  84, -60,  21,  21, -60,  84, -89,  74, -42],
        [ 17, -50,  74, -87,  88, -77,  53, -21, -13,  46, -72,  86, -89,  78, -56,  26,
           9, -42,  68, -85,  90, -80,  60, -30,  -4,  38, -66,  84, -90,  82, -63,  34],
        [ 13, -38,  60, -77,  86, -90,  85, -74,  56, -34,   9,  17, -42,  63, -78,  87,
         -90,  84, -72,  53, -30,   4,  21, -46,  66, -80,  88, -89,  82, -68,  50, -26],
        [  9, -26,  42, -56,  68, -78,  85, -89,  90, -86,  80, -72,  60, -46,  30, -13,
          -4,  21, -38,  53, -66,  77, -84,  88, -90,  87, -82,  74, -63,  50, -34,  17],
        [  4, -13,  21, -30,  38, -46,  53, -60,  66, -72,  77, -80,  84, -86,  88, -90,
          90, -89,  87, -85,  82, -78,  74, -68,  63, -56,  50, -42,  34, -26,  17,  -9],
    ],
}


def _dct2(size):
    step = 32 // size
    rows = []
    for k in range(size):
        row = []
        for n in range(size):
            m = (k * step * (2 * n + 1)) % 128
            if k == 0:
                value = 64
            elif m <= 32:
                value = DCT2_COS[m]
            elif m <= 64:
                value = -DCT2_COS[64 - m]
            elif m <= 96:
                value = -DCT2_COS[m - 64]
            else:
                value = DCT2_COS[128 - m]
            row.append(value)
        rows.append(row)
    return rows


DCT2 = {size: _dct2(size) for size in SIZES}
MATRICES = (DCT2, DST7, DCT8)


def basis(tr, size):
    # type 3 is illegal and decodes as dct-ii
    return MATRICES[tr if tr in (1, 2) else 0][size]


def clip16(x):
    return max(-32768, min(32767, x))


def gray(s):
    return s ^ (s >> 1)


def gray_index(code):
    s = 0
    while code:
        s ^= code
        code >>= 1
    return s


def log2(x):
    return x.bit_length() - 1


def max_candidates(w, h):
    return 4 if (w, h) == (4, 4) else MAX_CANDIDATES


# candidates and residual

def select_candidates(coefs, w, h):
    region = []
    for j in range(16):
        u, v = j % 4, j // 4
        value = coefs[v * w + u]
        if value:
            region.append((-abs(value), j))
    region.sort()
    chosen = sorted(j for _, j in region[:max_candidates(w, h)])
    cands = [(j, abs(coefs[(j // 4) * w + j % 4])) for j in chosen]
    mask = 0
    for j in chosen:
        mask |= 1 << j
    return len(cands), mask, cands


def residual(coefs, w, h, trh, trv, mask):
    bh = basis(trh, w)
    bv = basis(trv, h)
    c = list(coefs)
    for j in range(16):
        if mask >> j & 1:
            index = (j // 4) * w + j % 4
            c[index] = abs(c[index])

    a = [clip16((sum(c[v * w + u] * bv[v][0] for v in range(h)) + 64) >> 7) for u in range(w)]
    b = [clip16((sum(c[v * w + u] * bh[u][0] for u in range(w)) + 64) >> 7) for v in range(h)]

    top = [(sum(a[u] * bh[u][x] for u in range(w)) + 512) >> 10 for x in range(w)]
    left = [(sum(b[v] * bv[v][y] for v in range(h)) + 512) >> 10 for y in range(h)]
    return top + left


def templates(cands, w, h, trh, trv):
    bh = basis(trh, w)
    bv = basis(trv, h)
    result = []
    for j, m in cands:
        u, v = j % 4, j // 4
        top = [2 * ((m * bv[v][0] * bh[u][x] + 65536) >> 17) for x in range(w)]
        left = [2 * ((m * bh[u][0] * bv[v][y] + 65536) >> 17) for y in range(h)]
        result.append(top + left)
    return result


# neighbors and boundary

def extrapolate(s1, s2):
    return 2 * (s1 & SAMPLE_MAX) - (s2 & SAMPLE_MAX)


def availability(w, h, above, left, comp):
    if comp == COMP_ILLEGAL:
        return [False] * (w + h)
    return [bool(above)] * w + [bool(left)] * h


def boundary_diff(neighbors, pred):
    # a word never written reads as zero, which only an unavailable position may do
    return [(0 if e is None else e) - q for e, q in zip(neighbors, pred)]


# groups, walk and minimum

def groups(n, w, h):
    positions = w + h
    count = 1
    while (count * 2 * positions <= LANES and count * 2 <= 8
           and n >= 1 and count * 2 <= 1 << (n - 1)):
        count *= 2
    gbits = log2(count)
    walk_bits = max(n - 1 - gbits, 0)
    return count, gbits, walk_bits, LANES // count


def hypothesis(g, s, twin, n, w, h):
    _, _, walk_bits, _ = groups(n, w, h)
    return (g << (walk_bits + 1)) | (gray(s) << 1) | twin


def group_cost(lane, avail):
    return sum(abs(x) for x, ok in zip(lane, avail) if ok)


def walk_costs(d, avail, r, tmpls, n, w, h):
    if n == 0:
        return []
    count, gbits, walk_bits, _ = groups(n, w, h)
    positions = w + h

    # load: d - r plus the group templates
    lanes = []
    for g in range(count):
        lane = [d[p] - r[p] for p in range(positions)]
        for bit in range(gbits):
            if g >> bit & 1:
                lane = [x + t for x, t in zip(lane, tmpls[walk_bits + 1 + bit])]
        lanes.append(lane)

    sequence = []
    for s in range(1 << walk_bits):
        if s:
            bit = log2(s & -s)
            step = 1 if gray(s) >> bit & 1 else -1
            template = tmpls[bit + 1]
            lanes = [[x + step * t for x, t in zip(lane, template)] for lane in lanes]
        for g in range(count):
            walked = group_cost(lanes[g], avail)
            twin = group_cost([x + t for x, t in zip(lanes[g], tmpls[0])], avail)
            sequence.append((s, g, walked, twin))
    return sequence


def predict(d, avail, r, tmpls, n, w, h):
    if n == 0:
        return 0, 0
    count, _, _, _ = groups(n, w, h)

    # per-group running minimum, then the reduction across groups
    best = [None] * count
    for s, g, walked, twin in walk_costs(d, avail, r, tmpls, n, w, h):
        for cost, flip in ((walked, 0), (twin, 1)):
            if best[g] is None or cost < best[g][0]:
                best[g] = (cost, hypothesis(g, s, flip, n, w, h))
    winner = best[0]
    for g in range(1, count):
        if best[g][0] < winner[0]:
            winner = best[g]
    return winner[1], winner[0]


def sign_word(tag, n, mask, signs):
    return (tag & 15) << 28 | (mask & 0xFFFF) << 12 | (n & 15) << 8 | (signs & 0xFF)


# blocks

@dataclass
class Block:
    w: int
    h: int
    coefs: list
    pred: list
    tag: int = 0
    comp: int = COMP_LUMA
    trh: int = 0
    trv: int = 0
    col: int = 0
    row: int = 0
    above: bool = True
    left: bool = True

    def header(self, first):
        return (self.tag & 15
                | int(first) << 4
                | (self.comp & 3) << 5
                | log2(self.w) - 2 << 7
                | log2(self.h) - 2 << 9
                | (self.trh & 3) << 11
                | (self.trv & 3) << 13
                | (self.col & 1023) << 15
                | (self.row & 31) << 25
                | int(bool(self.above)) << 30
                | int(bool(self.left)) << 31)

    def coef_beats(self):
        beats = []
        for i in range(self.w * self.h // 16):
            data = 0
            for t in range(16):
                data |= (self.coefs[16 * i + t] & 0xFFFF) << (16 * t)
            beats.append((self.header(i == 0), data))
        return beats

    def pred_beats(self):
        positions = self.w + self.h
        beats = []
        for i in range((positions + 15) // 16):
            data = 0
            for t in range(16):
                p = 16 * i + t
                if p < positions:
                    data |= (self.pred[p] & SAMPLE_MAX) << (10 * t)
            beats.append((data, self.tag & 15, i == 0))
        return beats


@dataclass
class Result:
    n: int
    mask: int
    cands: list
    r: list
    d: list
    avail: list
    tmpls: list
    signs: int
    cost: int
    word: int


def evaluate(block, above_values, left_values):
    w, h = block.w, block.h
    n, mask, cands = select_candidates(block.coefs, w, h)
    r = residual(block.coefs, w, h, block.trh, block.trv, mask)
    tmpls = templates(cands, w, h, block.trh, block.trv)
    avail = availability(w, h, block.above, block.left, block.comp)
    neighbors = list(above_values) + list(left_values)
    for e, ok in zip(neighbors, avail):
        if ok and e is None:
            raise ValueError("available position reads a neighbor word never written")
    d = boundary_diff(neighbors, block.pred)
    signs, cost = predict(d, avail, r, tmpls, n, w, h)
    word = sign_word(block.tag, n, mask, signs)
    return Result(n, mask, cands, r, d, avail, tmpls, signs, cost, word)


def run_block(block, above_values, left_values):
    return evaluate(block, above_values, left_values).word


# line buffers

def neighbor_write(comp, side, index, pairs):
    data = (comp & 3) | (side & 1) << 2 | (index & 1023) << 3
    for i, (s1, s2) in enumerate(pairs):
        data |= (s1 & 0xFFFF) << (32 + 32 * i) | (s2 & 0xFFFF) << (48 + 32 * i)
    return data


@dataclass
class NeighborStore:
    line: dict = field(default_factory=dict)
    left: dict = field(default_factory=dict)
    errors: int = 0

    @staticmethod
    def above_address(comp, group):
        if comp == COMP_LUMA:
            group &= 1023
            return group % 4, group // 4
        group &= 511
        return 2 + 2 * comp + group % 2, group // 2

    @staticmethod
    def left_address(comp, group):
        if comp == COMP_LUMA:
            return group & 31
        return 16 + 16 * comp + (group & 15)

    @classmethod
    def write_key(cls, data):
        comp, side, index = data & 3, data >> 2 & 1, data >> 3 & 1023
        if comp == COMP_ILLEGAL:
            return None
        if side == SIDE_ABOVE:
            return ("above",) + cls.above_address(comp, index)
        return ("left", cls.left_address(comp, index))

    def write(self, data):
        key = self.write_key(data)
        if key is None:
            self.errors += 1
            return None
        values = [extrapolate(data >> (32 + 32 * i) & 0xFFFF, data >> (48 + 32 * i) & 0xFFFF)
                  for i in range(4)]
        if key[0] == "above":
            self.line[key[1:]] = values
        else:
            self.left[key[1]] = values
        return key

    def read_keys(self, comp, col, row, w, h):
        if comp == COMP_ILLEGAL:
            return [None] * w, [None] * h
        above = [("above",) + self.above_address(comp, col + x // 4) for x in range(w)]
        left = [("left", self.left_address(comp, row + y // 4)) for y in range(h)]
        return above, left

    def fetch(self, comp, col, row, w, h):
        above_keys, left_keys = self.read_keys(comp, col, row, w, h)
        above = []
        for x, key in enumerate(above_keys):
            word = self.line.get(key[1:]) if key else None
            above.append(word[x % 4] if word else None)
        left = []
        for y, key in enumerate(left_keys):
            word = self.left.get(key[1]) if key else None
            left.append(word[y % 4] if word else None)
        return above, left

    def words_used(self, block):
        above_keys, left_keys = self.read_keys(block.comp, block.col, block.row, block.w, block.h)
        used = set()
        if block.above:
            used.update(k for k in above_keys if k)
        if block.left:
            used.update(k for k in left_keys if k)
        return used

    def copy(self):
        return NeighborStore(dict(self.line), dict(self.left), self.errors)


# cycle budget

def mac_cycles(w, h, mac_lanes=16):
    if mac_lanes not in (8, 16):
        raise ValueError("MAC_LANES must be 16 or 8")
    first = 2 * (w * h // 16)
    if w + h <= 16:
        second = max(w, h)
    else:
        second = -(-w // 16) * w + -(-h // 16) * h
    return (first + second) * (16 // mac_lanes)


def store_cycles(w, h, n):
    if n == 0:
        return 0
    _, gbits, walk_bits, _ = groups(n, w, h)
    return n + gbits + (1 << walk_bits)


def ceil_div(a, b):
    return -(-a // b)


# admission: pipeline bounds and idle front-end times, as in spe_coef_intake
MAC_PIPE = 14
TEMPLATE_PIPE = 5
WALK_GAP = 2
RANK_WAIT = 10
FETCH_WAIT = 8
SETTLE = 6

# first beat to walk start on an idle engine, beats at full rate, as measured
FRONT = {(4, 4): 28, (8, 4): 38, (16, 4): 56, (32, 4): 105,
         (4, 8): 37, (8, 8): 45, (16, 8): 64, (32, 8): 128,
         (4, 16): 53, (8, 16): 63, (16, 16): 88, (32, 16): 184,
         (4, 32): 100, (8, 32): 128, (16, 32): 184, (32, 32): 328}


def boundary_cycles(w, h, mac_lanes=16):
    if w + h <= 16:
        return max(w, h) * (16 // mac_lanes)
    return (-(-w // 16) * w + -(-h // 16) * h) * (16 // mac_lanes)


def walk_reads(w, h, n):
    if n == 0:
        return 0
    _, gbits, walk_bits, _ = groups(n, w, h)
    return gbits + (1 << walk_bits)


def mac_time(w, h, mac_lanes=16):
    return mac_cycles(w, h, mac_lanes) + MAC_PIPE


def template_time(w, h, n):
    return n * (w + h) // 4 + TEMPLATE_PIPE


def behind(w, h, mac_lanes=16):
    """Cycles after the block ahead can start its walk that a block's own units may still need."""
    n = max_candidates(w, h)
    need = max(template_time(w, h, n), mac_time(w, h, mac_lanes))
    after = max(2 + boundary_cycles(w, h, mac_lanes) + MAC_PIPE, 2 + (w + h) // 4 + FETCH_WAIT)
    return max(WALK_GAP + after, need)


@dataclass
class Front:
    """The paired block that walks next, and how far its units are."""
    w: int
    h: int
    n: int
    template_left: int = None
    mac_left: int = None


def front_bound(walk_left, front):
    """Cycles until the front block can start its walk: after the walk ahead with the front
    block's template writes, its templates, its residual and its boundary words."""
    template = front.template_left
    if template is None:
        template = RANK_WAIT + template_time(front.w, front.h, front.n)
    mac = front.mac_left
    if mac is None:
        mac = RANK_WAIT + mac_time(front.w, front.h)
    fetch = (front.w + front.h) // 4 + FETCH_WAIT
    return max(walk_left + front.n, template, mac, fetch)


def admit(walk_left, front, admit_limit, w, h, mac_lanes=16):
    """Whether a W x H block may start: its walk must not start more than admit_limit cycles
    later than on an idle engine. walk_left counts the reads of the current walk still to
    issue; front is None when no paired block waits to walk."""
    if front is None:
        walk_ahead, front_ahead = walk_left, 0
    else:
        held = front_bound(walk_left, front)
        walk_ahead = held + walk_reads(front.w, front.h, front.n) + WALK_GAP
        front_ahead = held
    idle = FRONT[(w, h)]
    if walk_ahead > idle - WALK_GAP - max_candidates(w, h) + admit_limit:
        return False
    return front_ahead <= idle - behind(w, h, mac_lanes) + admit_limit


# registers: address, name, writable, reset value
RELEASE = 0x12
METAL_REVISION = 0x00
REGISTERS = (
    (0, "ID", False, 0x5350_4531),
    (1, "ADMIT_LIMIT", True, 40),
    (2, "BLOCK_COUNT", False, 0),
    (3, "DROP_COUNT", False, 0),
    (4, "ERROR_COUNT", False, 0),
    (5, "SCRATCH", True, 0),
    (6, "REVISION", False, RELEASE << 8 | METAL_REVISION),
)


def register_access(address, write):
    """Response code of a register access: 1 done, 3 bad address or read-only."""
    for number, _, writable, _ in REGISTERS:
        if number == address:
            return 3 if write and not writable else 1
    return 3


def admission_cost(w, h, mac_lanes=16):
    # the MAC array starts on a block only after its last beat, so the beats count
    beats = w * h // 16
    return max(beats + mac_cycles(w, h, mac_lanes), store_cycles(w, h, max_candidates(w, h))) + 2


# bounds

def signed_bits(lo, hi):
    bits = 1
    while lo < -(1 << (bits - 1)) or hi > (1 << (bits - 1)) - 1:
        bits += 1
    return bits


def unsigned_bits(hi):
    return max(hi.bit_length(), 1)


def _sum_range(weights, lo, hi):
    top = sum(max(lo * b, hi * b) for b in weights)
    bottom = sum(min(lo * b, hi * b) for b in weights)
    return bottom, top


def bounds():
    # worst-case bounds, taken term by term over every legal block: each
    # extreme assumes every input at its own worst value at once, so some
    # of them cannot be reached by a real block
    coef_lo, coef_hi = -32768, 32768
    d_lo, d_hi = -SAMPLE_MAX - SAMPLE_MAX, 2 * SAMPLE_MAX
    found = {}

    def note(name, lo, hi):
        old = found.get(name, (lo, hi))
        found[name] = (min(old[0], lo), max(old[1], hi))

    note("boundary difference d", d_lo, d_hi)
    for w, h in SHAPES:
        for trh in range(3):
            for trv in range(3):
                bh = basis(trh, w)
                bv = basis(trv, h)
                positions = w + h

                s_a = _sum_range([bv[v][0] for v in range(h)], coef_lo, coef_hi)
                s_b = _sum_range([bh[u][0] for u in range(w)], coef_lo, coef_hi)
                note("first-stage sum", *s_a)
                note("first-stage sum", *s_b)
                a_raw = ((s_a[0] + 64) >> 7, (s_a[1] + 64) >> 7)
                b_raw = ((s_b[0] + 64) >> 7, (s_b[1] + 64) >> 7)
                note("a, b before clip", *a_raw)
                note("a, b before clip", *b_raw)
                a_range = (clip16(a_raw[0]), clip16(a_raw[1]))
                b_range = (clip16(b_raw[0]), clip16(b_raw[1]))

                sums = [_sum_range([bh[u][x] for u in range(w)], *a_range) for x in range(w)]
                sums += [_sum_range([bv[v][y] for v in range(h)], *b_range) for y in range(h)]
                r_range = [((lo + 512) >> 10, (hi + 512) >> 10) for lo, hi in sums]
                for lo, hi in sums:
                    note("second-stage sum", lo, hi)
                for lo, hi in r_range:
                    note("residual r", lo, hi)

                # template extremes at each position for every region index
                t_high = []
                t_low = []
                for p in range(positions):
                    highs = []
                    lows = []
                    for j in range(16):
                        u, v = j % 4, j // 4
                        if p < w:
                            half = bv[v][0]
                            product = half * bh[u][p]
                        else:
                            half = bh[u][0]
                            product = half * bv[v][p - w]
                        note("m * first basis value", min(0, 32768 * half), max(0, 32768 * half))
                        note("template product", min(product, 32768 * product), max(product, 32768 * product))
                        ends = [2 * ((m * product + 65536) >> 17) for m in (1, 32768)]
                        note("template entry T", min(ends), max(ends))
                        highs.append(max(ends))
                        lows.append(min(ends))
                    t_high.append(highs)
                    t_low.append(lows)

                # lane: d - r plus any subset of the candidates' templates
                count = max_candidates(w, h)
                cost = 0
                for p in range(positions):
                    up = sorted((t for t in t_high[p] if t > 0), reverse=True)[:count]
                    down = sorted(t for t in t_low[p] if t < 0)[:count]
                    lane_hi = d_hi - r_range[p][0] + sum(up)
                    lane_lo = d_lo - r_range[p][1] + sum(down)
                    note("lane", lane_lo, lane_hi)
                    cost += max(abs(lane_lo), abs(lane_hi))
                note("group cost", 0, cost)
    return found


UNSIGNED = ("group cost",)


def print_bounds():
    rows = bounds()
    print(f"{'quantity':24s} {'min':>12s} {'max':>12s}  bits")
    for name, (lo, hi) in rows.items():
        if name in UNSIGNED:
            bits = f"{unsigned_bits(hi)} unsigned"
        else:
            bits = f"{signed_bits(lo, hi)} signed"
        print(f"{name:24s} {lo:12d} {hi:12d}  {bits}")


def print_budget():
    print(f"{'shape':6s} {'P':>3s} {'G':>2s} {'reads':>5s} {'store':>5s} "
          f"{'mac16':>5s} {'mac8':>5s} {'admit':>5s} {'front':>5s} {'behind':>6s}")
    for w, h in SHAPES:
        n = max_candidates(w, h)
        count, gbits, walk_bits, _ = groups(n, w, h)
        print(f"{w}x{h:<4d} {w + h:3d} {count:2d} {gbits + (1 << walk_bits):5d} "
              f"{store_cycles(w, h, n):5d} {mac_cycles(w, h):5d} {mac_cycles(w, h, 8):5d} "
              f"{admission_cost(w, h):5d} {FRONT[(w, h)]:5d} {behind(w, h):6d}")


def main():
    parser = argparse.ArgumentParser(description="Majorca-SPE reference model")
    parser.add_argument("--bounds", action="store_true", help="print arithmetic bounds and widths")
    parser.add_argument("--budget", action="store_true", help="print cycle figures per shape")
    args = parser.parse_args()
    if args.bounds:
        print_bounds()
    if args.budget:
        print_budget()
    if not (args.bounds or args.budget):
        parser.print_help()


if __name__ == "__main__":
    main()
