include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/ctc_tile/config.mk

export MAX_ROUTING_LAYER = M7
