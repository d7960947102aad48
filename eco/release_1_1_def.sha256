d80aa998fd3bb6b350f9f3d7d63c1f211fcc760f3116a08cf3794c017bf7959b  build/stap/final/stap.def
