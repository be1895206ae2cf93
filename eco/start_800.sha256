ab0608ac5319496c67481120afe3b9bbf4e30bb8d4c18c883a3e837311a24968  build/duxbury_fec/final/duxbury_fec.def
3654d4a780677fba0370d339fdd6d9faaf71ae20e9ad07bcf5016ec28e13f82d  build/duxbury_fec/final/duxbury_fec.v
