# The mutant's ring node outputs and SRAM read ports are the original's
connect -unset \u_mutant.commit_request
connect -set \u_mutant.commit_request \u_original.commit_request
connect -unset \u_mutant.commit_select
connect -set \u_mutant.commit_select \u_original.commit_select
connect -unset \u_mutant.commit_invalidate
connect -set \u_mutant.commit_invalidate \u_original.commit_invalidate
connect -unset \u_mutant.snapshot0
connect -set \u_mutant.snapshot0 \u_original.snapshot0
connect -unset \u_mutant.snapshot1
connect -set \u_mutant.snapshot1 \u_original.snapshot1
connect -unset \u_mutant.ring_out_data
connect -set \u_mutant.ring_out_data \u_original.ring_out_data
connect -unset \u_mutant.ring_out_frame
connect -set \u_mutant.ring_out_frame \u_original.ring_out_frame
connect -unset \u_mutant.u_bank0.u_luma_tag.rdata
connect -set \u_mutant.u_bank0.u_luma_tag.rdata \u_original.u_bank0.u_luma_tag.rdata
connect -unset \u_mutant.u_bank0.u_chroma_tag.rdata
connect -set \u_mutant.u_bank0.u_chroma_tag.rdata \u_original.u_bank0.u_chroma_tag.rdata
connect -unset \u_mutant.u_bank0.u_luma_data.rdata
connect -set \u_mutant.u_bank0.u_luma_data.rdata \u_original.u_bank0.u_luma_data.rdata
connect -unset \u_mutant.u_bank0.u_chroma_data.rdata
connect -set \u_mutant.u_bank0.u_chroma_data.rdata \u_original.u_bank0.u_chroma_data.rdata
connect -unset \u_mutant.u_bank1.u_luma_tag.rdata
connect -set \u_mutant.u_bank1.u_luma_tag.rdata \u_original.u_bank1.u_luma_tag.rdata
connect -unset \u_mutant.u_bank1.u_chroma_tag.rdata
connect -set \u_mutant.u_bank1.u_chroma_tag.rdata \u_original.u_bank1.u_chroma_tag.rdata
connect -unset \u_mutant.u_bank1.u_luma_data.rdata
connect -set \u_mutant.u_bank1.u_luma_data.rdata \u_original.u_bank1.u_luma_data.rdata
connect -unset \u_mutant.u_bank1.u_chroma_data.rdata
connect -set \u_mutant.u_bank1.u_chroma_data.rdata \u_original.u_bank1.u_chroma_data.rdata
connect -unset \u_mutant.u_bank2.u_luma_tag.rdata
connect -set \u_mutant.u_bank2.u_luma_tag.rdata \u_original.u_bank2.u_luma_tag.rdata
connect -unset \u_mutant.u_bank2.u_chroma_tag.rdata
connect -set \u_mutant.u_bank2.u_chroma_tag.rdata \u_original.u_bank2.u_chroma_tag.rdata
connect -unset \u_mutant.u_bank2.u_luma_data.rdata
connect -set \u_mutant.u_bank2.u_luma_data.rdata \u_original.u_bank2.u_luma_data.rdata
connect -unset \u_mutant.u_bank2.u_chroma_data.rdata
connect -set \u_mutant.u_bank2.u_chroma_data.rdata \u_original.u_bank2.u_chroma_data.rdata
connect -unset \u_mutant.u_bank3.u_luma_tag.rdata
connect -set \u_mutant.u_bank3.u_luma_tag.rdata \u_original.u_bank3.u_luma_tag.rdata
connect -unset \u_mutant.u_bank3.u_chroma_tag.rdata
connect -set \u_mutant.u_bank3.u_chroma_tag.rdata \u_original.u_bank3.u_chroma_tag.rdata
connect -unset \u_mutant.u_bank3.u_luma_data.rdata
connect -set \u_mutant.u_bank3.u_luma_data.rdata \u_original.u_bank3.u_luma_data.rdata
connect -unset \u_mutant.u_bank3.u_chroma_data.rdata
connect -set \u_mutant.u_bank3.u_chroma_data.rdata \u_original.u_bank3.u_chroma_data.rdata
