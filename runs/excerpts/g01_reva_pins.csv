# Written by scripts/check_em.py from sign-off's IR reports; not edited by hand.
net,x_um,y_low_um,y_high_um,feed_points,workload_ma,stress_ma,workload_feed_max_ma,stress_feed_max_ma
VDD,18.40,2.46,1332.29,14,0.881,1.471,0.131,0.225
VDD,94.00,2.46,1332.29,14,0.826,1.371,0.115,0.201
VDD,169.60,2.46,1332.29,14,0.587,2.444,0.075,0.360
VDD,245.20,2.46,1332.29,14,0.643,2.510,0.079,0.366
VDD,320.80,2.46,1332.29,14,0.743,2.670,0.106,0.391
VDD,396.40,2.46,1332.29,14,0.819,2.644,0.135,0.360
VDD,472.00,2.46,1332.29,14,0.857,2.712,0.154,0.367
VDD,547.60,2.46,1332.29,14,0.785,1.053,0.149,0.171
VDD,623.20,2.46,1332.29,14,0.930,2.658,0.136,0.367
VDD,698.80,2.46,1332.29,14,0.911,2.635,0.119,0.367
VDD,774.40,2.46,1332.29,14,0.897,2.618,0.114,0.379
VDD,850.00,2.46,1332.29,14,0.897,2.606,0.128,0.364
VDD,925.60,2.46,1332.29,14,0.913,2.626,0.150,0.366
VDD,1001.20,2.46,1332.29,14,0.573,0.689,0.149,0.164
VDD,1076.80,2.46,1332.29,14,1.436,1.580,0.292,0.321
VDD,1152.40,2.46,1332.29,14,1.490,1.593,0.312,0.334
VDD,1228.00,2.46,1332.29,14,1.629,1.707,0.329,0.346
VDD,1303.60,2.46,1332.29,14,1.794,1.859,0.332,0.347
VDD,1379.20,2.46,1332.29,14,2.013,2.075,0.321,0.334
VDD,1454.80,2.46,1332.29,14,2.244,2.313,0.326,0.340
VDD,1530.40,2.46,1332.29,14,2.424,2.501,0.321,0.334
VDD,1606.00,2.46,1332.29,14,2.515,2.610,0.307,0.321
VDD,1681.60,2.46,1332.29,14,2.435,2.532,0.291,0.304
VDD,1757.20,2.46,1332.29,14,2.047,2.138,0.246,0.257
VDD,1832.80,2.46,1332.29,14,1.707,1.780,0.215,0.225
VSS,56.20,2.05,1331.88,13,1.434,2.416,0.211,0.365
VSS,131.80,2.05,1331.88,13,0.591,2.156,0.083,0.290
VSS,207.40,2.05,1331.88,13,0.589,2.208,0.078,0.301
VSS,283.00,2.05,1331.88,13,0.651,2.267,0.101,0.301
VSS,358.60,2.05,1331.88,13,0.746,2.339,0.123,0.298
VSS,434.20,2.05,1331.88,13,0.792,2.369,0.147,0.296
VSS,509.80,2.05,1331.88,13,0.772,2.305,0.143,0.286
VSS,557.78,77.05,866.75,8,0.366,0.578,0.084,0.129
VSS,585.40,2.05,1331.88,13,0.797,2.010,0.126,0.248
VSS,661.00,2.05,1331.88,13,0.860,2.360,0.117,0.309
VSS,736.60,2.05,1331.88,13,0.841,2.333,0.135,0.314
VSS,812.20,2.05,1331.88,13,0.845,2.339,0.156,0.314
VSS,887.80,2.05,1331.88,13,0.850,2.358,0.183,0.316
VSS,963.40,2.05,1331.88,13,0.864,2.356,0.204,0.311
VSS,1039.00,2.05,1331.88,13,1.192,1.342,0.247,0.264
VSS,1114.60,2.05,1331.88,13,1.353,1.465,0.295,0.311
VSS,1190.20,2.05,1331.88,13,1.504,1.588,0.296,0.310
VSS,1265.80,2.05,1331.88,13,1.694,1.761,0.296,0.313
VSS,1341.40,2.05,1331.88,13,1.885,1.946,0.309,0.324
VSS,1417.00,2.05,1331.88,13,2.146,2.210,0.324,0.337
VSS,1492.60,2.05,1331.88,13,2.334,2.406,0.318,0.331
VSS,1568.20,2.05,1331.88,13,2.546,2.633,0.318,0.331
VSS,1643.80,2.05,1331.88,13,2.608,2.710,0.298,0.312
VSS,1719.40,2.05,1331.88,13,2.465,2.569,0.293,0.306
VSS,1795.00,2.05,1331.88,13,2.271,2.371,0.273,0.286
