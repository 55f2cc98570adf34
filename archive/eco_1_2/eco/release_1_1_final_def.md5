866f8266601171ac1e95502f5ac64cf5  final.def
