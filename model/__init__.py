"""Bit-accurate reference model of Tarberon-MCE."""
