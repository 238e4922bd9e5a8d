"""Bit-exact reference model of Kodiak-ECA."""
