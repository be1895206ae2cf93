ea49bdc402dfc41f82f11f82f95d1f2c9d8a0bafad88f97364a2dc17af266ccb  build/duxbury_fec_1g/final/duxbury_fec.def
8ec0c16267dd9a2f9d56497be865daef7aaafb6677fb4b7c086637430ffd8670  build/duxbury_fec_1g/final/duxbury_fec.v
