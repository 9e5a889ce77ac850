c61aaf3b1779a047712159a45746aca51a08535e5e065271e19a8ee166c5f6fb  build/route/final.def
