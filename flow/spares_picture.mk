# spare cells and the nets of a change
CLOSE_MARGIN_UM ?= 5
CLOSE_BOX_UM ?=
draw_spares = mkdir -p $(PNR_LOGS) && \
  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) SPARES_USED=$(2) SPARES_NETS=$(3) \
  PICTURE_OUT=$(4) CLOSE_OUT=$(5) CLOSE_MARGIN_UM=$(CLOSE_MARGIN_UM) CLOSE_BOX_UM='$(CLOSE_BOX_UM)' \
  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(PNR_LOGS)/$(6).log flow/spares_picture.tcl
