# RV40 reconstruction reference model
