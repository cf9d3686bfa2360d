c06452266866705d1fb8dd9391d67e4e  final.def
143a95c3eacc9b10e175516ebeb99433  final.v
d204def48b12236db03a02bc0e9b4432  final.gds
21786698f0786d15a67398cdc490a9c2  final.spef
